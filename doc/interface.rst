Chemung-SPGEMM interface
========================

The block ``spgemm`` forms C = A x B for sparse matrices, one row of C at a
time. An A row arrives on A in as a list of nonzeros a(i,k). For each of them
the block asks for B row k on B request, receives it on B fill, and scales it
by a(i,k) in a leaf of its merge tree. The tree merges the scaled rows by
column index and adds the values of equal indices, and row i of C leaves on
C out sorted by index with every index once. Configuration, status and
counters are reached over APB4. A pass-through bus of the neighbouring engine
crosses the block from west to east.

The parameter LEAVES sets the number of leaves, from 4 to 8, and so the number
of nonzeros that an A row can hold. Everything below holds for every value of
LEAVES. The port timing budgets are those of the Chemung-SPGEMM statement of
work, section Targets.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``a_in_valid``
     - in
     - 1
     - clk
     - north
     - an A beat is offered
   * - ``a_in_ready``
     - out
     - 1
     - clk
     - north
     - the block takes an A beat
   * - ``a_in_data``
     - in
     - 64
     - clk
     - north
     - element: column index k of A in [63:32], value a(i,k) in [31:0]
   * - ``a_in_last``
     - in
     - 1
     - clk
     - north
     - last beat of the A row
   * - ``b_req_valid``
     - out
     - 1
     - clk
     - north
     - a B request is offered
   * - ``b_req_ready``
     - in
     - 1
     - clk
     - north
     - the fetch unit takes the request
   * - ``b_req_row``
     - out
     - 32
     - clk
     - north
     - B row number (the k of the A nonzero)
   * - ``b_req_start``
     - out
     - 32
     - clk
     - north
     - position in the B row of the first element wanted
   * - ``b_req_leaf``
     - out
     - 3
     - clk
     - north
     - leaf that asks
   * - ``b_req_slot``
     - out
     - 3
     - clk
     - north
     - slot of that leaf that will hold the fragment
   * - ``b_fill_valid``
     - in
     - 1
     - clk
     - north
     - a fill word is offered
   * - ``b_fill_ready``
     - out
     - 1
     - clk
     - north
     - the block takes a fill word
   * - ``b_fill_data``
     - in
     - 256
     - clk
     - north
     - four elements, element j in [64j+63:64j]
   * - ``b_fill_leaf``
     - in
     - 3
     - clk
     - north
     - leaf of the request that the word answers
   * - ``b_fill_slot``
     - in
     - 3
     - clk
     - north
     - slot of the request that the word answers
   * - ``b_fill_count``
     - in
     - 3
     - clk
     - north
     - number of elements in the word, 0 to 4
   * - ``b_fill_last``
     - in
     - 1
     - clk
     - north
     - last word of the fragment
   * - ``b_fill_end``
     - in
     - 1
     - clk
     - north
     - the word holds the last element of the B row
   * - ``c_out_valid``
     - out
     - 1
     - clk
     - south
     - a C beat is offered
   * - ``c_out_ready``
     - in
     - 1
     - clk
     - south
     - the receiver takes the C beat
   * - ``c_out_data``
     - out
     - 64
     - clk
     - south
     - element: column index in [63:32], value in [31:0]
   * - ``c_out_last``
     - out
     - 1
     - clk
     - south
     - last beat of the C row
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - pclk
     - south
     - byte address
   * - ``psel``
     - in
     - 1
     - pclk
     - south
     - select
   * - ``penable``
     - in
     - 1
     - pclk
     - south
     - access phase
   * - ``pwrite``
     - in
     - 1
     - pclk
     - south
     - write access
   * - ``pwdata``
     - in
     - 32
     - pclk
     - south
     - write data
   * - ``pstrb``
     - in
     - 4
     - pclk
     - south
     - byte strobes of a write
   * - ``pprot``
     - in
     - 3
     - pclk
     - south
     - protection type, ignored
   * - ``pready``
     - out
     - 1
     - pclk
     - south
     - the access ends in this cycle
   * - ``prdata``
     - out
     - 32
     - pclk
     - south
     - read data
   * - ``pslverr``
     - out
     - 1
     - pclk
     - south
     - the access ends with an error
   * - ``thru_in_valid``
     - in
     - 1
     - clk
     - west
     - pass-through valid in
   * - ``thru_in_data``
     - in
     - 512
     - clk
     - west
     - pass-through data in
   * - ``thru_out_valid``
     - out
     - 1
     - clk
     - east
     - pass-through valid out
   * - ``thru_out_data``
     - out
     - 512
     - clk
     - east
     - pass-through data out
   * - ``scan_en``
     - in
     - 1
     - clk, pclk
     - south
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - clk, pclk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk, pclk
     - south
     - scan chain outputs

The two clocks are asynchronous to each other. Every input is sampled, and
every output changes, on the rising edge of its clock.

Elements and arithmetic
-----------------------

An element is 64 bits wide. It is used on A in, B fill and C out.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:32]
     - column index, 0x00000000 to 0xFFFFFFFE
   * - [31:0]
     - value, IEEE 754 binary32

Index 0xFFFFFFFF is reserved. It marks an empty row on A in and C out, and an
element to be skipped on B fill.

Each leaf multiplies the A value by the B value (a x b, A value first), and
each merge node adds its left input's value to its right input's value. Both
operations compute the exact result and round it once. The following rules
replace the usual IEEE 754 treatment of subnormal numbers and NaNs.

- A subnormal operand is read as a zero of its own sign.
- The exact result is rounded to a 24-bit significand, to nearest with ties
  to even, as if the exponent were unbounded.
- A rounded result whose magnitude is below 2^-126 becomes a zero of the
  result's sign. Tininess is therefore detected after rounding, so
  0x00800001 x 0x3F7FFFFE gives 0x00800000.
- A rounded result whose magnitude is 2^128 or more becomes an infinity of
  the result's sign.
- Every NaN result is the quiet NaN 0x7FC00000, whatever the NaN operands.

.. list-table:: Special operands
   :header-rows: 1

   * - operation
     - operands
     - result
   * - a x b
     - a NaN on either side
     - quiet NaN
   * - a x b
     - an infinity and a zero (or subnormal)
     - quiet NaN
   * - a x b
     - an infinity and a nonzero number or infinity
     - infinity, sign of a XOR sign of b
   * - a x b
     - a zero (or subnormal) and a finite number
     - zero, sign of a XOR sign of b
   * - a + b
     - a NaN on either side
     - quiet NaN
   * - a + b
     - infinities of opposite sign
     - quiet NaN
   * - a + b
     - an infinity and anything but a NaN or the opposite infinity
     - that infinity
   * - a + b
     - two zeros
     - -0 if both are -0, +0 otherwise
   * - a + b
     - a zero and a nonzero finite number y
     - y
   * - a + b
     - x and -x, both nonzero and finite
     - +0

C rows
------

The tree is indexed as a heap. Position 0 is the root, and node n has its left
child at position 2n+1 and its right child at position 2n+2. Positions 0 to
LEAVES-2 are nodes and positions LEAVES-1 to 2 x LEAVES-2 are leaves. The
i-th nonzero of an A row, counting from 0, goes to leaf i at position
LEAVES-1+i. A leaf without a nonzero in the row sends no element.

Leaf i sends the elements of its B row in order, each with the value
p_i = a_i x b. Each node passes the smaller index of its two inputs. Where
both inputs hold the same index it sends one element with the sum of the two
values, left first. The value of a C element is therefore the sum, in the
order below, of the products p_i of the leaves that hold its index. Terms of
leaves without the index are left out, and a sum of one term is that term
unchanged.

.. list-table:: Order of addition
   :header-rows: 1

   * - LEAVES
     - sum of an index held by every leaf
   * - 4
     - (p0 + p1) + (p2 + p3)
   * - 5
     - ((p3 + p4) + p0) + (p1 + p2)
   * - 6
     - ((p2 + p3) + (p4 + p5)) + (p0 + p1)
   * - 7
     - ((p1 + p2) + (p3 + p4)) + ((p5 + p6) + p0)
   * - 8
     - ((p0 + p1) + (p2 + p3)) + ((p4 + p5) + (p6 + p7))

A C row holds every index that any of its leaves sends, in increasing order.
An element stays in the row when its value is zero. The reference model
(model/spgemm_model.py) gives every bit of every C row.

Every A row gives exactly one C row, and C rows leave in the order of their A
rows.

A in
----

A in is a valid/ready interface. A beat is taken at a rising clk edge where
``a_in_valid`` and ``a_in_ready`` are both high. ``a_in_ready`` does not depend
on ``a_in_valid`` in the same cycle. The source may change or withdraw a beat
that has not been taken.

An A row is a sequence of beats whose last beat has ``a_in_last`` high. A beat
whose index is not 0xFFFFFFFF is a nonzero, whatever its value, so a beat with
value zero still takes a leaf. A beat with index 0xFFFFFFFF and ``a_in_last``
high ends the row without adding a nonzero, and an empty A row is exactly that
one beat. Each row may hold up to LEAVES nonzeros. The nonzeros of a row may
come in any order of k, and two of them may name the same B row.

``a_in_ready`` is low while CTRL.ENABLE is 0, also in the middle of a row, and
while the A queue is full. The A queue holds 64 beats.

A rows with more nonzeros than the tree has leaves are split upstream, and
their partial C rows come back as B rows with the A value 1.0 (Chemung-SPGEMM
statement of work, section Function). An empty partial C row then comes back
as a B row whose only element has the reserved index.

B request
---------

B request is a valid/ready interface. A request is taken at a rising clk edge
where ``b_req_valid`` and ``b_req_ready`` are both high. Once ``b_req_valid``
is high, it stays high with the request unchanged until the request is taken,
unless the core is reset. ``b_req_ready`` may stay low for any time.

A request asks for the elements of B row ``b_req_row`` from element
``b_req_start`` on, for slot ``b_req_slot`` of leaf ``b_req_leaf``.
``b_req_leaf`` is below LEAVES and ``b_req_start`` is a multiple of 64. The first request for a B row starts at 0.
Once a fragment of the row has come back without ``b_fill_end``, the leaf may
ask for the following starts, 64 elements apart, before the earlier fragments
have arrived. It stops asking for a row once a word with ``b_fill_end`` has
arrived for it.

A request is open from the cycle in which its leaf issues it, a few cycles
before it is taken on B request, until the last word of its fragment has been
taken. Each leaf has eight slots and at most four open requests, and no two
open requests of one leaf name the same slot. The order of requests between
leaves, and between the rows of one leaf, is free.

B fill
------

B fill is a valid/ready interface. A word is taken at a rising clk edge where
``b_fill_valid`` and ``b_fill_ready`` are both high. ``b_fill_ready`` is high
whenever the core is out of reset, so the fetch unit never waits for it.

The fetch unit answers every request with exactly one fragment, a sequence of
1 to 16 words that carry the request's leaf and slot. A fragment's words come
in order, the last one with ``b_fill_last`` high. A word holds
``b_fill_count`` elements in its lowest element positions, and the contents of
the other positions are ignored. A fragment follows one of two rules.

F1
   The fragment holds the 64 elements from ``b_req_start`` on, in 16 words of
   four, unless the B row ends before them. It then ends with the word that
   holds the row's last element, which has ``b_fill_end`` high and holds one
   to four elements. Every earlier word holds four.

F2
   A request whose start lies at or past the end of the row, an empty row
   included, is answered with one word with count 0 and both ``b_fill_last``
   and ``b_fill_end`` high. The leaf discards it.

``b_fill_end`` is only set together with ``b_fill_last``. A word may be sent
from the rising clk edge after its request was taken. Fragments may return in
any order and after any delay, and the words of different fragments may
interleave in any way, also between two fragments for one leaf.

A B row is sorted by index, each index larger than the one before. An element
with index 0xFFFFFFFF is skipped by the leaf without an error, and the row
still ends as usual.

C out
-----

C out is a valid/ready interface. A beat is taken at a rising clk edge where
``c_out_valid`` and ``c_out_ready`` are both high. Once ``c_out_valid`` is
high, it stays high with the beat unchanged until the beat is taken, unless the
core is reset. ``c_out_ready`` may stay low for any time, and the block then
holds its results and in time stops taking A beats.

A C row is its elements in increasing index order, with ``c_out_last`` high on
the last one. A C row without elements is one beat with index 0xFFFFFFFF,
value 0x00000000 and ``c_out_last`` high.

Pass-through
------------

``thru_out_valid`` and ``thru_out_data`` repeat ``thru_in_valid`` and
``thru_in_data`` exactly three clk cycles later. The data registers load only
with a valid beat, so while ``thru_out_valid`` is low ``thru_out_data`` holds
the last valid beat. The pass-through has no reset and goes on working while
``rst_n`` is low. After power-up ``thru_out_valid`` is unknown until
``thru_in_valid`` has been low for three clk cycles.

APB
---

The register block is an APB4 slave in the pclk domain. It carries one access
at a time to the registers in the clk domain and returns the answer, so every
access has wait states. ``pready`` is low in the first cycle of the access
phase. It is high for one cycle at the end of the access and low at every
other time. While clk runs, ``pready`` rises at the latest in the eighth cycle
of the access phase. ``pslverr`` and ``prdata`` are valid in the cycle in which
``pready`` is high.

``paddr[1:0]`` is ignored, and ``paddr[11:2]`` selects a 32-bit register.
``pprot`` is ignored. A write changes only the bytes whose ``pstrb`` bit is 1.
Every write has taken effect in the clk domain before its ``pready`` rises.

An access ends with ``pslverr`` high and ``prdata`` 0, and has no effect, in
two cases:

- its address is not one of the registers in the table below
- the core is in reset (see Resets)

Any other access ends with ``pslverr`` low, writes to read-only registers
included.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 7 12 57

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x5347VVLL
     - [31:16] 0x5347, [15:8] version VV, [7:0] LEAVES (LL); VV is 0x01 for
       the base revision and 0x02 for metal revision 0x02 (see Revisions)
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [0] ENABLE, [1] FREEZE (version 0x02; in version 0x01 bit 1 reads 0
       and ignores writes)
   * - 0x008
     - CLEAR
     - WO
     - 0x00000000
     - [0] clear the counters
   * - 0x00C
     - STATUS
     - RO
     - 0x00000006
     - [0] BUSY, [1] A queue empty, [2] C FIFO empty
   * - 0x010
     - ERR
     - RW1C
     - 0x00000000
     - [0] long A row, [1] reserved index on A, [2] stray fill word,
       [3] unsorted B row, [4] short fragment
   * - 0x014
     - ROWS_IN
     - RO
     - 0x00000000
     - A beats taken with ``a_in_last`` high
   * - 0x018
     - ROWS_OUT
     - RO
     - 0x00000000
     - C beats taken with ``c_out_last`` high
   * - 0x01C
     - ELEMS_OUT
     - RO
     - 0x00000000
     - C beats taken that carry an element (the empty-row beat is not counted)
   * - 0x020
     - ERR_LONG_COUNT
     - RO
     - 0x00000000
     - A rows with more than LEAVES nonzeros
   * - 0x024
     - ERR_STRAY_COUNT
     - RO
     - 0x00000000
     - fill words taken with no open request

Bits not named in the table read as 0 and ignore writes.

CTRL.ENABLE lets A beats in. While it is 0 ``a_in_ready`` is low, and rows
already taken are still processed.

Writing CLEAR with ``pstrb[0]`` and ``pwdata[0]`` both 1 sets every counter
(ROWS_IN to ERR_STRAY_COUNT) to 0. CLEAR reads as 0.

STATUS.BUSY is 1 while some A row whose last beat has been taken has not had
the last beat of its C row taken. A row whose last beat has not arrived does
not set it. STATUS bit 1 is 1 when the A queue holds no beat, and bit 2 is 1
when no C beat is waiting to leave the block. The block is idle when STATUS is
0x00000006 and no A row is partly sent.

An ERR bit is set by its error (see Errors) and stays set until it is cleared.
Writing 1 to a bit with ``pstrb[0]`` high clears it, and writing 0 leaves it.

The counters are 32 bits wide and wrap. Each counts one per event. Writes to
them are ignored.

CTRL.FREEZE
~~~~~~~~~~~

Version 0x02 only. A write to CTRL with ``pstrb[0]`` high sets ENABLE from
``pwdata[0]`` and FREEZE from ``pwdata[1]``; a write with ``pstrb[0]`` low
changes neither. CTRL reads ENABLE in bit 0 and FREEZE in bit 1. ``rst_n``
clears FREEZE, as it clears ENABLE, and ``presetn`` alone keeps it.

While FREEZE is 1, none of the five counters (ROWS_IN, ROWS_OUT, ELEMS_OUT,
ERR_LONG_COUNT and ERR_STRAY_COUNT) counts, so that reads taken one after
another give the values of one instant. Their events in that time are lost,
not counted later. Writing CLEAR still sets every counter to 0 while FREEZE
is 1, and they then stay 0 until FREEZE is cleared. Once FREEZE is 0 again
each counter counts on from the value that it held. Nothing else changes:
STATUS.BUSY counts every row, the ERR bits are set by their errors, and the
data path and the A, B and C interfaces behave as in version 0x01.

A write to CTRL reaches the core through the request handshake (see APB), so
the new FREEZE takes effect at one clk edge between the rising pclk edge that
starts the write's setup phase and the rising pclk edge at which its
``pready`` is high. An event that takes place inside that window may be
counted or not. Every event before the window is counted or not by the old
value of FREEZE, and every event after the write completes (after the pclk
edge with ``pready`` high) by the new value. Outside the window the outcome
is exact. An event here is the transfer on the ports that the counter's row of
the register table names: an A beat with ``a_in_last`` high, a C beat, or a
fill word taken with no open request. ERR_LONG_COUNT is the exception. It
counts a long row when the sequencer takes the row's first nonzero beyond
LEAVES from the A queue, which is after that beat's transfer on A in and
before the row's first C beat, and can be hundreds of cycles after the
transfer. A long row whose beat has crossed A in but whose C row has not
started when FREEZE or CLEAR takes effect may therefore be counted or not.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - ID[15:8]
     - revision
     - difference
   * - 0x01
     - base revision
     - CTRL has ENABLE alone, and CTRL[1] reads 0
   * - 0x02
     - metal revision 0x02
     - CTRL.FREEZE; the base layers are those of 0x01

Software that uses FREEZE must read ID first. On version 0x01 a write of 1 to
CTRL[1] is ignored, and the counters go on counting.

Resets
------

Each reset is asserted asynchronously and takes effect through a two-flop
synchronizer in its own clock domain. Each must be held low for at least
40 ns (four pclk cycles) with both clocks running. At power-up both resets are
asserted together, and they may then be released in either order.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - the core: A queue, sequencer, leaves, tree, C FIFO and every register
       (CTRL.ENABLE becomes 0)
     - the APB state machine, the pass-through
   * - ``presetn``
     - the APB state machine
     - the core, every register, the pass-through

rst_n
~~~~~

Count as edge 1 the first rising clk edge after ``rst_n`` falls. After edge 3,
``a_in_ready``, ``b_fill_ready``, ``b_req_valid`` and ``c_out_valid`` are low
until the core leaves reset, so no transfer takes place at edge 4 or later.
A transfer may still complete at edges 1 to 3, and its data is lost with every
other A beat, request, fill word and C beat in flight. A C row can therefore
stop before its last beat. After the reset the first C beat starts a new C
row, and the A source must start with the first beat of a row.

After ``rst_n`` rises, ``b_fill_ready`` is high from the fourth rising clk
edge that follows. ``a_in_ready`` stays low until CTRL.ENABLE is written
with 1.

The fetch unit shares ``rst_n``. When ``rst_n`` falls it drops every request
that it holds, taken or not, and it sends no word for a request taken before
the reset. After the reset it answers only requests taken after it.

An APB access whose setup phase starts while ``rst_n`` is low ends with
``pslverr`` high. An access whose setup phase starts at least four pclk
cycles after ``rst_n`` rises is carried out normally, since the APB side sees
the end of the core reset through a two-stage synchronizer and the core side
first waits for the request of any access cut by the reset to fall. An access
that starts earlier, or during which ``rst_n`` falls, may end with ``pslverr``
high or low. A write is then carried out whole or not at all before the reset clears
the registers.

presetn
~~~~~~~

``presetn`` alone stops the access in progress, if any, and ``pready`` stays
low while the APB side is in reset. A write that has reached the core before
the reset is carried out whole, and any other write not at all. An access that
starts while ``presetn`` is low, or in the first three pclk cycles after it
rises, waits with ``pready`` low and is then carried out normally. The
registers and the core are not affected.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 32 40 10 18

   * - condition
     - action
     - ERR bit
     - counter
   * - A row with more than LEAVES nonzeros
     - the first LEAVES nonzeros are kept, the rest are dropped up to the
       row's last beat, and the C row is sent as usual
     - 0
     - ERR_LONG_COUNT, once a row
   * - A beat with index 0xFFFFFFFF and ``a_in_last`` low
     - the beat is dropped
     - 1
     -
   * - fill word whose leaf has no open request for its slot, or whose leaf
       tag is LEAVES or more
     - the word is dropped
     - 2
     - ERR_STRAY_COUNT, once a word
   * - B element whose index is not larger than that of the previous element
       kept from its row
     - the element is dropped
     - 3
     -
   * - fragment that ends without ``b_fill_end`` after fewer than 16 words,
       or with fewer than four elements in its last word
     - the missing elements are treated as absent, and the row goes on with
       the next start
     - 4
     -

An element with the reserved index on B fill is not an error. At most one fill
word is taken each cycle, so every stray word is counted. Because a request is
open before the fetch unit sees it, a word is certain to be stray only when its
leaf tag is LEAVES or more or when its leaf has no A row in progress.

Inputs that break the fill rules in other ways have no specified result. They
are a ``b_fill_count`` above 4, a word other than a fragment's last with fewer
than four elements, ``b_fill_end`` without ``b_fill_last``, a fragment of more
than 16 words, and words of one fragment out of order.

Simultaneous requests
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - a fill word and a read in one leaf bank in one cycle
     - the write takes the bank and the read waits. A read buffer covers the
       lost cycle, so nothing changes at the ports.
   * - an APB write to a counter and an event of that counter
     - the write is ignored and the event is counted
   * - CLEAR and a counter event in one clk cycle
     - the clear wins and the event is not counted
   * - a write clearing an ERR bit and a new error of that bit in one clk
       cycle
     - the bit stays set
   * - an APB read and a change of the register read in one clk cycle
     - the read returns either the old or the new value
   * - a write clearing CTRL.ENABLE and an A beat in one clk cycle
     - either may come first, so the beat may or may not be taken
   * - a reset and a transfer on any port
     - as in Resets
   * - two open fragments for one leaf
     - their words may interleave, and each goes to its own slot
   * - two leaves asking for one B row
     - the requests are independent and each gets its own fragment
   * - a word for a slot with no open request
     - the word is dropped and counted

A write takes effect at one clk edge between the first access cycle and
``pready``. For CLEAR, counter events before that edge are cleared and events
after it are counted.

Scan
----

The block has sixteen scan chains. Chains 0 to 14 are clocked by clk and
chain 15 by pclk, each from ``scan_in`` to ``scan_out`` of the same number.
While ``scan_en`` is high, every clock gate is open and every flop shifts at
up to 200 MHz on its own clock, and the block's function and the resets have
no effect. ``scan_en`` is timed only against the shift clocks. It must be held
low throughout functional operation and may change only while the clocks run at
the shift rate or are stopped. Both resets must be applied after a scan test
before the block is used. In the RTL, before the
chains are inserted, ``scan_in`` is unused and ``scan_out`` is 0.
