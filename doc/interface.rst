Interface of kv_slice
=====================

The slice has one clock, ``clk``, and every port is sampled or driven on its rising edge.
A word on the stream is called a slot. The slot that is at the west pins in cycle ``u`` is at the east pins in cycle ``u + 3``.
The instruction presented on ``instr_word`` in cycle ``t`` owns the slot that is at the west pins in cycle ``t + 2``, and its result leaves the east pins in cycle ``t + 5``.
Everything below is stated for ``NUM_BANKS = 16``. Where the 8-bank build differs, the difference is given in brackets.

Ports
-----

====================== ===== ====== ============================================================
Port                   Dir   Width  Meaning
====================== ===== ====== ============================================================
``clk``                in    1      clock, 941 ps in the functional mode, 10 ns in scan shift
``rst_n``              in    1      synchronous reset, active low
``stream_in_data``     in    1024   stream word from the upstream slice
``stream_in_valid``    in    1      the word is valid
``stream_in_tag``      in    8      tag; bit 7 set marks a configuration packet
``stream_out_data``    out   1024   stream word to the downstream slice, same bit order
``stream_out_valid``   out   1      the word is valid
``stream_out_tag``     out   8      tag
``instr_word``         in    32     one scheduled instruction each cycle
``scan_en``            in    1      scan shift enable; also opens every clock gate
``scan_in``            in    8      scan chain inputs
``scan_out``           out   8      scan chain outputs
====================== ===== ====== ============================================================

``scan_en`` is held at 0 in the functional mode. The scan chains are stitched in the layout, so in the RTL ``scan_out`` is tied to 0 and ``scan_in`` is not read.

Data format
-----------

A row holds one token position of one head: 128 FP8 elements in 1024 bits.
Element ``e`` is bits ``8e + 7`` to ``8e``.
The row is cut into sixteen chunks of 64 bits [eight chunks of 128 bits], and chunk ``k`` is bits ``64k + 63`` to ``64k`` [``128k + 127`` to ``128k``].

Instruction word
----------------

Each instruction carries one append field and one read field, so one append and one read can be scheduled in the same cycle.

======= ================ ==============================================================
Bits    Field            Meaning
======= ================ ==============================================================
31      append enable    1: the owned slot's word is appended to the append head
30:29   append head      head 0 to 3
28:27   read operation   0 none, 1 row read, 2 window read, 3 drop (ignores bits 26:7)
26:25   read head        head 0 to 3
24:18   read offset      ``o``, in rows from the start of the head's region
17:14   read chunk       ``c``, chunk number for a window read [bits 16:14 used]
13:7    read tag         leaves as ``stream_out_tag[6:0]`` with the read data
6:0     reserved         ignored
======= ================ ==============================================================

Heads and regions
-----------------

The memory holds 128 rows in eight blocks of 16 rows. Each of the four heads owns a circular region of whole blocks.

============ ====== ============ =============================================================
Register     Width  Reset value  Meaning
============ ====== ============ =============================================================
base         3      ``2h``       first block of the region of head ``h``
length       4      2            region length ``L`` in blocks; 1 to 8 is valid
pointer      7      0            write pointer ``p``, in rows from the start of the region
============ ====== ============ =============================================================

A head whose length is 0 or greater than 8 is disabled.
The rows of a region are numbered 0 to ``16L - 1``. In-region row ``x`` of head ``h`` is memory row ``(16 base + x) mod 128``, so a region that passes block 7 continues at block 0.
Regions may overlap. Overlapping heads then share rows, and a row holds whatever was appended to it last.

Configuration packets
---------------------

A configuration packet is a slot with ``stream_in_valid`` high and ``stream_in_tag[7]`` high. Tag bits 6:0 are its hop count.
A slot with valid low is never a packet, whatever its tag.

* Hop count 0: the slice takes the packet. It loads its head registers at the end of the cycle in which the packet is at the west pins, and the slot leaves the east pins with valid low and tag 0.
* Any other hop count: the slot is passed on with the hop count decremented by one, so it leaves with tag ``{1, hop - 1}`` and its data unchanged.

The fields for head ``h`` are in bits ``64h + 15`` to ``64h`` of the packet's data, in both builds:

===== ============ ================================================================
Bits  Field        Effect when update is 1
===== ============ ================================================================
0     update       0 leaves head ``h`` as it is
3:1   base         loaded into base
7:4   length       loaded into length; 0 or 9 to 15 disables the head
14:8  pointer      loaded into pointer; a value of ``16L`` or more loads 0
15    reserved     ignored
===== ============ ================================================================

A disabled head loads a pointer of 0. Every other bit of the packet is ignored.

Operations
----------

The head registers that an instruction uses are read in the cycle after it is presented (cycle ``t + 1``).

Append
  For an enabled head with pointer ``p``, the word of the owned slot is stored in region row ``p``, and the pointer becomes ``p + 1``, or 0 when ``p + 1`` is ``16L`` or more.
  The pointer advances whether or not the slot is valid. A slot with valid low writes nothing, and the row keeps its old content.
  An append to a disabled head does nothing.
  An appended slot that is not also read leaves the east pins with valid low and tag 0.

Row read
  For an enabled head, the slot's word is replaced by region row ``o mod 16L``, in its own chunk order.
  The slot leaves with valid high and tag ``{0, read tag}``, whatever it held before.

Window read
  For an enabled head, the slot's word is replaced by chunk ``c`` of the sixteen [eight] tokens in region rows ``(o + k) mod 16L``, for ``k`` from 0 to 15 [7], transposed.
  Element ``e`` of chunk ``c`` of token ``k`` leaves in byte ``16e + k`` [``8e + k``] of ``stream_out_data``.
  The slot leaves with valid high and tag ``{0, read tag}``.

A read of a disabled head leaves the slot as if no read were scheduled.

Drop
  The slot leaves with valid low and tag 0, whatever it held, as an appended slot that is not read does.
  A drop uses none of the read fields and no head, so it takes place whatever the state of the heads.
  The append of the same instruction still takes place, and a packet with hop count 0 in the slot still loads the heads. A forwarded packet in the slot is removed.
  A schedule drops a word at its last reader. The stations of downstream slices load data only for a valid slot, so they stop loading the word, and the slot is free again.

Pass-through
  A slot that is neither appended, read, dropped nor taken as a packet leaves with its valid and its tag unchanged, and a valid one with its data, except that the hop count of a passed packet is decremented and a slot with valid low leaves with tag 0.

East port data
  ``stream_out_data`` is defined in every cycle. For a slot that is read, it is the read data. For any other slot that is valid at the west pins, it is the slot's data.
  For a slot that is neither valid nor read, ``stream_out_data`` holds the value that it had in the cycle before.
  A dropped slot is not read, so its data follows the same rule as that of an appended slot.

Requests that meet
------------------

Where two requests meet on one row, head or slot, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome
     - Bench run
   * - Read in the same instruction as an append of that row
     - The read returns the row's old content.
     - ``test=hazard``
   * - Read one cycle after an append that writes that row
     - The part of the read data that comes from that row is unknown. Schedules must avoid this case.
     - ``test=hazard``
   * - Read one cycle after an append of that row that writes nothing (slot with valid low, or append dropped by a load)
     - The read returns the row's content.
     - ``test=hazard``, ``test=random``, with valid low only
   * - Read two or more cycles after an append of that row
     - The read returns the appended word.
     - ``test=hazard``
   * - Append and read in one instruction
     - Both take place. The appended word leaves the stream and the read data takes its place.
     - ``test=hazard``
   * - Read of a valid word
     - The word is replaced and lost. Schedules keep words that must travel on out of read slots.
     - ``test=hazard``
   * - Packet slot that is also read
     - The read wins: the slot leaves with the read data and read tag. A packet with hop count 0 still loads the heads.
     - ``test=hazard``, ``test=tags``
   * - Packet slot that is also appended
     - The packet's word is stored as the row and leaves the stream. A packet with hop count 0 still loads the heads.
     - ``test=hazard``
   * - Packet in slot ``S``, instruction owning slot ``S + 1``
     - Decoded before the load. Its read uses the old registers. Its append to a head that the packet updates is dropped: nothing is written and the pointer takes the loaded value. The slot then passes as if no append were scheduled. Appends to other heads proceed.
     - ``test=hazard``
   * - Packet in slot ``S``, instructions owning ``S + 2`` on
     - Use the loaded registers.
     - ``test=hazard``
   * - Load and pointer advance on one edge
     - Only the instruction owning ``S + 1`` can meet the load, and its append is dropped, so the loaded value stands.
     - ``test=hazard``
   * - Out-of-range read offset
     - Taken modulo ``16L``.
     - ``test=boundary``
   * - Region past block 7
     - Wraps to block 0.
     - ``test=boundary``
   * - Overlapping regions
     - Allowed; the shared rows hold the last append.
     - ``test=boundary``
   * - Disabled head
     - Appends and reads of it do nothing.
     - ``test=boundary``
   * - Drop of a valid word
     - The slot leaves with valid low and tag 0, and ``stream_out_data`` is the slot's data.
     - ``test=drop``, ``test=random``
   * - Drop of a slot with valid low
     - The slot leaves with valid low and tag 0, and ``stream_out_data`` holds.
     - ``test=drop``
   * - Drop naming a disabled head
     - The drop takes place. Its read fields are ignored.
     - ``test=drop``
   * - Append and drop in one instruction
     - The append takes place: the word is stored, or not for a slot with valid low, and the pointer advances. The slot leaves with valid low and tag 0.
     - ``test=drop``, ``test=random``
   * - Forwarded packet in a dropped slot
     - The packet is removed. The slot leaves with valid low and tag 0 and reaches no later slice.
     - ``test=drop``
   * - Packet with hop count 0 in a dropped slot
     - The heads still load from it, and the slot leaves with valid low and tag 0, as a taken packet does.
     - ``test=drop``
   * - Packet in slot ``S``, drop owning slot ``S + 1``
     - The drop takes place, since it uses no head. An append in the same instruction to a head that the packet updates is dropped as for any other instruction.
     - ``test=drop``
   * - Drop while the internal reset is asserted
     - No effect beyond that of the reset, which drops the instruction as it drops any other.
     - ``test=drop``

Forwarded packets must travel in slots that no instruction owns, since a packet in such a slot is replaced or removed.

Reset
-----

``rst_n`` is sampled on every rising edge and passes through two registers, so the internal reset is asserted in cycle ``a + 2`` when ``rst_n`` is low in cycle ``a``.
At the end of each cycle in which the internal reset is asserted:

* every slot and instruction in flight is dropped, and no macro is written in that cycle,
* every head register takes its reset value,
* the east port's valid and tag are cleared, and ``stream_out_valid`` is low from the next cycle until the first accepted slot arrives.

The memory keeps its content, except that the row of an append whose slot is between the two segments when the internal reset is asserted may be left half written, and its content is then unknown.
An instruction presented in cycle ``t`` is carried out only if the internal reset is low in cycles ``t`` to ``t + 4``, until its slot reaches the east pins.
A stream word at the west pins in cycle ``u`` is passed only if the internal reset is low in cycles ``u`` to ``u + 2``.
With ``rst_n`` low in cycles ``a`` to ``b``, the first instruction that is carried out is presented in cycle ``b + 3``, and the first stream word that is passed is at the west pins in cycle ``b + 3``.

======================== ============================================================================
Port                     Effect of ``rst_n`` low in cycles ``a`` to ``b``
======================== ============================================================================
``instr_word``           instructions presented in cycles ``a - 2`` to ``b + 2`` are dropped
``stream_in_*``          words at the west pins in cycles ``a`` to ``b + 2`` are dropped
``stream_out_valid``     low from cycle ``a + 3`` until the first slot after the reset arrives
``stream_out_tag``       0 whenever ``stream_out_valid`` is low
``stream_out_data``      not defined from cycle ``a + 3`` until the first slot after the reset arrives
======================== ============================================================================

The minimum reset length is one cycle. A one-cycle pulse of ``rst_n`` gives one cycle of internal reset, which clears every register that needs it, since every clock gate in front of registers is open while the internal reset is asserted.

Scan
----

The slice has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``, shifted on the rising edge of ``clk`` while ``scan_en`` is high, at up to 100 MHz.
The chains are built of SDFH flip-flops, which have only an inverted output, so a bit leaves a chain of ``n`` stages ``n`` cycles after it enters, inverted if ``n`` is odd.
A scan shift leaves every register and the memory content undefined, so the slice is reset before functional use.

``scan_en`` reaches every scan multiplexer and the test enable of every clock gate, a tree that is not timed in one cycle of the functional clock.
The tester must hold ``scan_en`` stable for at least 6 clock cycles before any rising edge of ``clk`` that uses its new value: after it rises, the first shift edge is the sixth or later, and after it falls, the first capture edge is the sixth or later.
It may change at any time after an edge, since its hold check is that of a single cycle.
The flow's constraints time paths from ``scan_en`` with a multicycle of 6 cycles for setup (5 for hold), which rests on this rule; the scan shift testbench fails when its own stimulus breaks it.
The sign-off modes hold ``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``), as the sign-off command's guidance for this kit recommends, so the enable tree itself is timed only by the flow's repair, with that multicycle.

Power feed
----------

The static drop limit of 3% of the supply for each rail holds only with the chip's grid feeding the slice over pad-sized areas on M9, at a pitch of 40 um or less for each rail.
The slice's sign-off assumes 16 um pads on a 40 um grid for each rail, the two rails alternating in x and from row to row, each pad joined to every M9 strap of its rail that it crosses.
The slice's M8 and M9 straps are 1.6 um wide every 5.4 um for each net, so a pad crosses two or three of its rail's straps.
The plan expected 3.4 to 4.3 W/mm\ :sup:`2`, at which a point feed at each bump of a 50 um grid would drop 6 to 8%. On the bench's workload the slice draws about 7 W/mm\ :sup:`2` (an estimate, since the macro's view is typical only).
