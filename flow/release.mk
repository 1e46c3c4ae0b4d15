# RELEASE 1.0 BASE
# Release 1.1 patches release 1.0's routed database. When build/release-1.0 holds no final
# database, the release commit's own tree is exported there and its flow runs through the ECO
# stage, on the thread counts it pins. Either way the final DEF and netlist must equal the
# delivered ones, by the SHA-256 sums in flow/release-1.0.sha256, before the patch may start.
RELEASE_1_0 := 28bff7b4afc2ddaf9fea92c2e0032d3b2118f891
BASE_1_0 := $(CURDIR)/build/release-1.0
BASE_1_0_RESULTS := $(BASE_1_0)/build/kv_slice/results/asap7/kv_slice/eco
BASE_1_0_HASH := $(call hash,flow/release-1.0.sha256,,$(RELEASE_1_0))

.PHONY: base-1.0
base-1.0: $(STAMPS)/base-1.0.$(BASE_1_0_HASH)

$(STAMPS)/base-1.0.$(BASE_1_0_HASH):
	if [ ! -f $(BASE_1_0_RESULTS)/6_final.def ]; then \
	  echo "base-1.0: rebuilding release 1.0 from $(RELEASE_1_0)"; \
	  rm -rf $(BASE_1_0) && mkdir -p $(BASE_1_0) && \
	  git archive $(RELEASE_1_0) | tar -x -C $(BASE_1_0) && \
	  $(MAKE) -C $(BASE_1_0) eco FLOW_HOME=$(FLOW_HOME) NUM_CORES=4 || exit 1; \
	fi
	cd $(BASE_1_0_RESULTS) && sha256sum --check --strict $(CURDIR)/flow/release-1.0.sha256 \
	  || { echo "base-1.0: the base differs from release 1.0; the patch does not start"; exit 1; }
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/base-1.0.* && touch $@
