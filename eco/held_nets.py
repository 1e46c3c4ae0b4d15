#!/usr/bin/env python3
import argparse
import hashlib
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SHOWN = 20


class Unparsed(Exception):
    pass


# DEF NETS
# Each net's wiring, from its first routing keyword to its ';', is kept as a digest of its words
# joined by single spaces, so that line breaks and indentation play no part. The files are read
# line by line and left at END NETS.
def read_nets(path):
    nets = {}
    declared = None
    name = None
    digest = None
    expect_name = False
    previous = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "NETS":
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise Unparsed(f"line {number}: {line.strip()}")
                    declared = int(words[1])
                continue

            if name is not None and words[0] in ("END", "-"):
                raise Unparsed(f"line {number}: net {name} has no ';' before {line.strip()}")

            # Fast paths for the lines inside a net that cannot end it.
            if name is not None and ";" not in words:
                if digest is not None:
                    digest.update((" ".join(words) + " ").encode())
                    continue
                if "+" not in words and previous != "+":
                    continue

            for word in words:
                if name is None:
                    if expect_name:
                        if word in nets:
                            raise Unparsed(f"line {number}: net {word} given twice")
                        name = word
                        digest = None
                        previous = None
                        expect_name = False
                    elif word == "-":
                        expect_name = True
                    elif word == "END" and words == ["END", "NETS"]:
                        if len(nets) != declared:
                            raise Unparsed(f"{len(nets)} nets read, {declared} declared")
                        return nets
                    else:
                        raise Unparsed(f"line {number} between nets: {line.strip()}")
                elif word == ";":
                    nets[name] = digest.digest() if digest is not None else b""
                    name = None
                elif digest is not None:
                    digest.update((word + " ").encode())
                elif previous == "+" and word in ROUTING:
                    digest = hashlib.blake2b(b"+ " + (word + " ").encode(), digest_size=16)
                previous = word

    if declared is None:
        raise Unparsed("no NETS section")
    if name is not None:
        raise Unparsed(f"net {name} has no ';' before the end of the file")
    raise Unparsed("no END NETS, the file is cut short")


def read_routed(path):
    names = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if len(text.split()) != 1:
                raise Unparsed(f"line {number} is not one net name: {text}")
            names.add(text)
    return names


def shown(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return " ".join(names[:SHOWN]) + more


def compare(options, report):
    def say(text):
        print(text)
        report.write(text + "\n")

    # INPUTS
    try:
        current = options.start
        start = read_nets(current)
        current = options.final
        final = read_nets(current)
        current = options.routed
        routed = read_routed(current)
    except OSError as error:
        say(f"held_nets: FAIL, cannot read {current}: {error.strerror}")
        return 2
    except (Unparsed, UnicodeDecodeError) as error:
        say(f"held_nets: FAIL, cannot parse {current}: {error}")
        return 2

    # COMPARISON
    both = start.keys() & final.keys()
    removed = start.keys() - final.keys()
    added = final.keys() - start.keys()
    held = both - routed
    differing = [name for name in held if start[name] != final[name]]
    neither = routed - start.keys() - final.keys()

    say(f"start  {options.start}: {len(start)} nets")
    say(f"final  {options.final}: {len(final)} nets")
    say(f"routed {options.routed}: {len(routed)} names, {len(routed & both)} in both files, "
        f"{len(routed & removed)} removed, {len(routed & added)} added, {len(neither)} in neither")
    if neither:
        say(f"listed but in neither file: {shown(neither)}")
    say(f"held {len(held)} nets, {len(differing)} with other wiring in the final file")
    if differing:
        say(f"held nets that differ: {shown(differing)}")
    say(f"removed {len(removed)} nets, listed {len(removed & routed)}")
    if removed - routed:
        say(f"removed and not listed: {shown(removed - routed)}")
    say(f"added {len(added)} nets, listed {len(added & routed)}")
    if added - routed:
        say(f"added and not listed: {shown(added - routed)}")

    failures = []
    if differing:
        failures.append(f"held nets with other wiring: {len(differing)} ({shown(differing)})")
    if removed - routed:
        failures.append(f"removed nets not in the routed list: {len(removed - routed)} ({shown(removed - routed)})")
    if added - routed:
        failures.append(f"added nets not in the routed list: {len(added - routed)} ({shown(added - routed)})")
    if failures:
        say(f"held_nets: FAIL {'; '.join(failures)}")
        return 1
    say(f"held_nets: PASS {len(held)} held nets equal")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--routed", required=True, help="nets routed or removed, one a line")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        with open(options.report, "w") as report:
            return compare(options, report)
    except OSError as error:
        print(f"held_nets: FAIL, cannot write {options.report}: {error.strerror}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
