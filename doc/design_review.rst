============================
Chemung-SPGEMM design review
============================

The table keeps the findings of the Chemung-SPGEMM design review (R1 to R15,
R13 to R15 on the eight-leaf derivative) and of the second review of the plan
(S1 to S4), the findings of the review of the signed-off layouts and their
releases (C1 to C6), those of the 1.25 GHz speed grade (G1 to G8) and the
hazards of the eight-leaf derivative (L1 to L6). Each row gives the failing case, its
severity, the fix now in the design or the reason for none, and the test or run
that covers it. Tests are runs of the top-level testbench, named by their
``test`` argument, and runs of the flow are named by their records. A finding
stays open until its test or run exists and passes, and is then closed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 23 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With one request in flight per leaf and one B row per bank, the next row is
       fetched only when a bank frees, so each row costs the fetch latency plus its
       fill. Eight B rows of 40 with each column in 2.5 of them give 128 elements
       in 185 cycles (0.69), and rows of 16 give 0.47.
     - High
     - Each bank holds slots of 16 words, eight per leaf. A leaf keeps up to four
       requests in flight into reserved slots and queues four tasks. Fill writes
       take the bank port ahead of reads, behind a read buffer of three words.
     - test=workload (root_rate_pct 98 against 85), test=throughput (B rows of
       16, high index sharing, A rows of one and two nonzeros)
     - Closed
   * - R2
     - A leaf of 5,500 cells in a channel slot of 20 x 46.8 um starts at 73%, and
       at 84% with a fill register or a pass-through stage beside it, before
       growth to routing. The south strip stays at 31%.
     - High
     - Only the leaf's bank side and fill register stay in the channel. The
       multipliers and links move to the south strip, the pass-through stages to
       the west and east strips, and every region starts at no more than 60%.
     - Run r003 (density of each region at the start of placement, every one
       under 60%)
     - Closed
   * - R3
     - At about 86 mW over 0.058 mm\ :sup:`2`, one source point per bump on a
       50 um grid with the two rails alternating gives each rail one bump per
       5,000 um\ :sup:`2` and about 5% static drop against the 2.5% limit.
     - High
     - Each rail is assumed on its own 50 um pitch, the rails offset by 25 um, with
       source points along the M9 straps under each 16 um pad. The integration
       notes state the assumption, and a static drop run checks the M8 and M9
       straps.
     - Sign-off's drop check fed at the bump points that scripts/bump_sources.py
       places (run r011: 1.38% on VDD and 1.58% on VSS after the straps were
       sized from the drop map; runs r012 and r013 pass)
     - Closed
   * - R4
     - Gate enables come from registered idle signals, so during reset the flops
       behind gates see no edge. A link FIFO that powers up with unequal pointers
       sends stale elements into the first C row, and a credit counter left at
       zero stalls the tree.
     - High
     - Every gate enable is ORed with its domain's synchronized reset, and the
       minimum reset length counts the gate's latch.
     - test=resets (both resets together from a random state and from all ones,
       block idle) passes. ``make xcheck`` starts the RTL from all unknown,
       applies both resets at their minimum length and finds no control output
       unknown after them, through idle cycles and traffic. ``make xcheck-synth``
       passes the same run on the synthesized netlist.
     - Closed
   * - R5
     - A leaf requests row 17, rst_n is asserted, and after the reset the leaf
       requests row 40 into the same slot. A fetch unit that was not reset then
       answers row 17, and its words are taken as row 40.
     - High
     - The fetch unit shares rst_n, drops every request that it holds and sends no
       word for a request issued before the reset. Every word carries its leaf and
       slot, and a word for a slot with no open request is dropped and counted.
     - test=resets (rst_n alone in mid-traffic, with the fetch model following the
       rule), test=errors (stray words, their counter and the C rows)
     - Closed
   * - R6
     - The credit round trip of a link with a three-stage adder exceeds six
       cycles, so FIFOs of six entries carry less than one element a cycle. A
       single stream through four links, or a run of equal indices at the root,
       falls under 0.85.
     - Medium
     - Each link's round trip is counted cycle by cycle in the specification, and
       its FIFO is one entry deeper (eight entries).
     - test=single_leaf (one nonzero with a B row of 1,000 elements at one element
       a cycle after the ramp, and a run of equal indices at the root)
     - Closed
   * - R7
     - A B row of 300 is answered with 16 words and no row end for fragment 0,
       and fragment 1 is then requested at element 256, so elements 64 to 255
       are lost.
     - Medium
     - Requests name their first element (b_req_start). Under rule F1 a fragment
       stops short only at the row end, so each start is 64 elements after the
       one before. A fragment that stops short without the row end is reported,
       its missing elements are treated as absent, and the row still ends.
     - Rule F1 in the fetch model of every run, test=errors (short fragment)
     - Closed
   * - R8
     - rst_n falls just after a clk edge, the synchronizer asserts the core reset
       two edges later, and a registered a_in_ready falls only one edge after
       that, so a beat is taken by a queue that is being cleared.
     - Medium
     - Each ready output is its register ANDed with the inverted synchronized
       reset, and every port is not ready within three clk edges of rst_n
       falling.
     - test=resets (rst_n falling in each phase of clk with valid held high on
       every input)
     - Closed
   * - R9
     - 0x00800001 x 0x3F7FFFFE is exactly (1 - 2\ :sup:`-46`) x 2\ :sup:`-126`.
       Flushing before rounding gives 0x00000000, after rounding 0x00800000.
     - Medium
     - Tininess is detected after rounding.
     - Model tests test_tininess_after_rounding and test_tininess_neighbours,
       test=special (the pair and its neighbours in the testbench)
     - Closed
   * - R10
     - If leaves and nodes come out 20% over the estimate, seven leaves are
       nearest 85,000 cells and the workload's rows of eight no longer fit the
       tree. Placement growth alone can change the choice.
     - Medium
     - LEAVES is set from the synthesized scan netlist plus the growth measured at
       the first placement, and the workload and tests follow LEAVES. A row
       longer than LEAVES keeps its first LEAVES nonzeros, drops the rest, still
       gives its C row and is counted as an error.
     - Run r001 (cell counts for each LEAVES tried and the growth measured in
       run r002, LEAVES set to 7), test=errors (long A row)
     - Closed
   * - R11
     - Each output element passes one multiply and three nodes however many leaves
       are active, so two leaves at the full root rate draw 60 to 85% of the
       full-load datapath power against the 45% target.
     - Medium
     - Partial load is defined as A rows of two nonzeros at the full-load run's
       A-row rate.
     - ``make power``: test=idle, test=partial and test=workload activity on the
       routed netlist, standard-cell power at idle 8.9% and with two leaves
       41.6% of full load (run r013)
     - Closed
   * - R12
     - Buffers at FF have about 0.6 of their SS delay, so a macro clock tap of
       60 ps built at SS is about 36 ps at FF against the macros' 50 ps hold on a
       typical-only view.
     - Medium
     - The tap is at least 50 ps at FF (about 80 ps at SS), the macros' clock
       branch is built by hand, and the write and address paths give up that
       time.
     - Each macro's clock comes through a buffer chain of its own, chosen for
       a lead of 58 to 90 ps at FF. The final stage prints every lead on the
       extracted wires and stops the flow under 50 ps (runs r009 to r011), and
       sign-off's slack check holds hold at FF on every macro input.
     - Closed
   * - R13
     - The south strip of the eight-leaf outline was estimated to start at
       62.4%, above the 60% limit, once leaf 7 takes the north-east slot into
       which about 2,000 um\ :sup:`2` of cells spilled at seven leaves.
     - Medium
     - The cells in the released north-east slot are counted (12,288 cells of
       1,992 um\ :sup:`2` in release 1.2's placed DEF), and every region of
       the derivative is tabled at the start of placement. The south strip
       starts at 48.6%, since its cells take 9,855 um\ :sup:`2`, not the
       estimated 12,700, so no overflow region is needed.
     - Run r036 (region table of the derivative's first placement, every
       region at 48.6% or less); ``make DERIVATIVE=leaves8 check-floorplan``
     - Closed
   * - R14
     - Two more banks and a leaf raise power by about 13%, not 10%, on 13.5%
       more area, and the drop follows the densest region.
     - Low
     - The plan states the rise from the derivative's own sign-off: 128.08 mW
       against 116.09 mW (10.3%) on 13.4% more die area, with its own drop
       feed points.
     - Sign-off's power and ir checks of the derivative (1.57% on the worst
       rail); run r037
     - Closed
   * - R15
     - The heap puts leaf i at position LEAVES - 1 + i, so a row of three
       nonzeros sums as (v1 + v2) + v0 at seven leaves and (v0 + v1) + v2 at
       eight. Products 1.0, 2\ :sup:`24` and -2\ :sup:`24` give 1.0 at seven
       leaves and +0 at eight, and each product matches its own model.
     - Low
     - The specification (Merge tree) and the integration notes state that the
       order of addition follows the tree of the product's LEAVES, which the
       ID register's LL field reports.
     - The model test ``test_three_nonzeros_add_in_tree_order`` at LEAVES 7
       and 8, each against its own result (seen to fail with the results
       swapped)
     - Closed
   * - S1
     - rst_n of this engine is asserted while its west neighbour sends results.
       Pass-through stages reset with the core would lose the results in and
       entering them, although they belong to the other engine.
     - High
     - The pass-through flops have no reset and keep running through rst_n.
       After power-up thru_out_valid is unknown until thru_in_valid has been low
       for three cycles, which the integration notes state.
     - test=resets (pass-through traffic across rst_n), test=thru (latency of
       three cycles, with rst_n asserted in mid-stream)
     - Closed
   * - S2
     - A single leaf streams a B row of 1,000 elements. Since a fragment could end
       anywhere short of 64 elements, the next start was known only when the
       fragment before it had returned, so each fragment cost a full fetch
       latency and the leaf gave about 0.55 of an element a cycle.
     - High
     - Rule F1 makes every fragment 64 elements long except at the row end, and
       rule F2 answers a start past the row end with one empty word. The leaf
       requests further starts ahead once a fragment has come back full.
     - test=single_leaf
     - Closed
   * - S3
     - With a slot in one bank, a fragment's 16-word burst holds that bank's port
       for 16 cycles. A leaf draining another slot of the same bank at one
       element a cycle has eight cycles of output buffered, so its output stops
       for about eight cycles at each fragment.
     - Medium
     - Slots are striped over the leaf's two banks, word w of slot s at address
       8s + floor(w/2) of bank (w mod 2), so a burst alternates banks and holds
       off a read by at most one cycle.
       Interleaved fragments for one leaf can still hold a bank for up to four
       cycles, so the read buffer holds three words (run r004).
     - test=single_leaf, test=throughput, and test=single_leaf over seeds 1 to
       100 (run r004), which found a one-cycle gap with a two-word buffer
     - Closed
   * - S4
     - An empty partial C row of a split A row comes back as a B row whose only
       element has the reserved index. Treated as an error, it raises an error
       bit in normal operation, and passed on, it would appear in C as an
       element.
     - Medium
     - The leaf drops a B element with the reserved index without an error and
       still ends the row with one end token.
     - test=special
     - Closed
   * - C1
     - The integration notes say that bit i of the pass-through leaves on the
       east edge at the height and layer of bit i on the west edge, but the pin
       placer chose each edge's order alone. In the layout of r014 only 2 of the
       513 pairs matched, so engines side by side could not join by straight
       wires.
     - High
     - Each thru_in pin and its thru_out twin are placed by index on the same
       track and layer, in bit order up the band of the lower two bank rows.
     - The floorplan check compares every pair in CI (seen to fail on one moved
       pin); runs r017 and r018
     - Closed
   * - C2
     - About a fifth of the routed cells are hold buffers, and no record said
       which paths they pad or which stage inserted them.
     - Medium
     - ``make hold-count`` counts them by class and stage. Three quarters padded
       scan hops between clock nets. From release 1.1 the chains are stitched
       by clock net after the tree, and hold repair pads only ends that miss
       its margin: 4,979 hold buffers, 349 of them on scan hops (run r023).
     - Runs r015, r017 and r019 to r023, and ``make hold-count`` under
       ``make signoff``
     - Closed
   * - C3
     - The outline was fixed at RTL freeze but held only by the flow's
       settings, not by the limits that sign-off reads.
     - Low
     - The limits hold the die area as a goal of 61,800 to 61,900 um\ :sup:`2`.
     - Sign-off's goals check, run r018
     - Closed
   * - C4
     - Release 1.1 puts a lockup latch on each scan hop between two clock nets
       that hold repair would pad with two buffers or more. A latch that is
       open while the clock is high, or clocked from the capturing flop's net,
       would pass the shifted bit through in the same edge and lose it; a
       chain that passes a latch where the checks look only for buffers would
       read as broken.
     - Medium
     - Each latch is open while the clock is low and is clocked from the net of
       the flop that launches into it, so the bit moves on at the falling edge
       and the capturing flop holds it through its rising edge. Sign-off lists
       the latches by name, and the shift mode times them.
     - The scan chain check follows chains through latches and fails a latch
       on another clock net (seen to fail on one latch moved to its capturing
       flop's net) and any latch off a chain; the scan shift simulation shifts
       all 16 chains through the 153 latches; ``make chain-faults``; run r023
     - Closed
   * - C5
     - Release 1.2 adds spare cell groups and decap. A spare flop on the
       clock tree or on a chain would load the tree or change a chain's
       length; a functional flop taken for a spare would be left off its
       chain unseen; a repair could use, resize or remove a spare; extra
       registers could break the equivalence proofs; spares and decap add
       leakage; decap placed after routing could short to the wiring.
     - Medium
     - Every spare input is tied to its group's tie cells and every output is
       open. A cell counts as a spare only while it is so wired, so the scan
       checks count any flop with a functional pin as a scan flop. The gates,
       tie cells and tie nets are dont_touch. The spare flops are LVT like the
       design's flops, and decap has no view, so the spares' leakage is
       reported apart.
     - The floorplan check's spare items on the placed and the routed layout
       (complete idle groups, every placed cell within 25 um of one);
       ``make spare-faults`` (fails with a group taken out);
       ``make scan-check``, ``make check-chains``, ``make scan-sim`` and
       ``make chain-faults`` with the spare flops apart; ``make equiv-route``
       and sign-off's equiv, rtl and clocks checks on the netlist with the
       spares; ``make power`` (spare leakage); sign-off's lvs and drc on the
       GDS with decap; runs r025 and r026
     - Closed
   * - C6
     - Release 1.3 makes metal revision 0x02 on the spares of release 1.2.
       FREEZE is a new sink of the control register's clock leaf and could
       load or skew it; the chain that takes it grows by one flop and one
       inversion, which a pattern tool or the scan checks could miss; the new
       wires could break hold; the gated enables of the five counter clock
       gates could miss setup or stop other clocks; the netlist edit could
       differ from the patched RTL; FREEZE could power up or reset unknown;
       the used groups leave cells beyond reach of a complete group; the
       reroute could move base layers or masks above M5.
     - Medium
     - The ECO joins FREEZE to the leaf net of ENABLE and splices it into the
       hop between regs.error_flags[3] and regs.acknowledge on that net. The
       reroute keeps to M2 to M5 and refuses a spare whose routing would
       change a wire above M5. The integration notes give chain 6's new length
       and polarity, and the specification gives the groups left.
     - Sign-off of the ECO configuration (frozen with base layers, placement
       and layers V5 to Pad held; clock_tree with the one new sink excepted;
       slack and clocks in every mode and corner; equiv against the patched
       synthesis and rtl against the patched RTL); ``make eco-equiv-route``;
       ``make eco-xcheck`` and ``make eco-xcheck-netlist``;
       ``make eco-scan-check``, ``make eco-check-chains``,
       ``make eco-scan-sim`` and ``make eco-chain-faults`` (fails with FREEZE
       left off its chain); ``make eco-spares``; test=freeze in the patched
       testbench; runs r028, r029 and r030
     - Closed
   * - G1
     - The grade is repaired at 800 ps with more LVT and SLVT on its setup
       paths, and faster cells thin hold at FF, which was +3.2 ps in release
       1.2. Hold buffers placed for the release could also sit on paths that
       are now setup-critical (D2).
     - High
     - The grade is laid out anew at 800 ps with the release's hold margins
       in every repair, and its hold buffers are counted by class against
       release 1.2's.
     - Sign-off's slack check of the grade (hold in both modes at SS, TT and
       FF, extracted); ``make GRADE=1250 hold-count``; runs r032 and r033
     - Closed
   * - G2
     - At 1.25 GHz dynamic power rises by about 4%, which raises the static
       drop and could move the idle and partial ratios.
     - Medium
     - The grade keeps release 1.2's grid and bump points. Its power runs at
       the grade's period from its design.json, and sign-off's drop check
       takes each SRAM at 1.5 mW as before.
     - Sign-off's ir and power checks of the grade; ``make GRADE=1250
       power`` (full, partial and idle load at 800 ps); run r033
     - Closed
   * - G3
     - More SLVT raises leakage, which weighs most at idle.
     - Low
     - SLVT stays within 32% of cells, and the idle ratio is measured with
       leakage included.
     - ``make GRADE=1250 check-layout`` (vt_mix); ``make GRADE=1250 power``
       (idle ratio); run r033
     - Closed
   * - G4
     - The grade's own tree could clock a macro less than 50 ps ahead of its
       registers at FF (R12).
     - High
     - The macro branches are tapped by the release's rule, and the eco stage
       prints each lead at FF; the flow stops under the floor unless
       ``signoff/pending`` lists it.
     - The eco stage of ``make GRADE=1250 route``; sign-off's clocks and slack
       checks; run r033
     - Closed
   * - G5
     - The grade's placement differs from the release's, so the spare groups
       stand elsewhere and a cell could lie beyond reach of a complete group.
     - Medium
     - The spare stage places its groups by the release's rule on the grade's
       own placement (99 groups).
     - The floorplan check's spare items on the placed and the routed grade
       (``make GRADE=1250 check-floorplan``, ``check-chains``);
       ``make GRADE=1250 spare-faults``; run r032
     - Closed
   * - G6
     - The neighbours must see the same block. The pin placer places the
       north and south pins from the grade's own netlist, and did so in other
       places for 542 of 1,628 pins.
     - High
     - The grade takes every signal pin from ``flow/released_pins.def``, the
       pins of release 1.2's final DEF.
     - ``make GRADE=1250 same-pins`` (fails with a pin moved); the grade's
       hand-off pin order file; run r032
     - Closed
   * - G7
     - The pass-through's valid gate takes ``thru_in_valid`` into its enable,
       and the tree clocks it 250 to 270 ps ahead of the mean arrival that
       the port budget counts from, which left 33 ps missing at 800 ps.
       Moving the gate could unbalance its four registers, or leave a weak
       gate driving the wire across the die.
     - High
     - After the tree, a gate enabled from a port moves below the buffers of
       its chain that stand within 10 um of it and drive a single buffer, and
       takes ICGx5. The valid gate's clock comes 21 ps later, and its
       registers keep their latency. The RTL is unchanged; a registered
       enable would need an RTL change.
     - Sign-off's slack and clocks checks of the grade;
       ``make GRADE=1250 thru-latency`` (3 cycles); runs r032 and r033
     - Closed
   * - G8
     - Mutants 12, 103 and 104 hold the request arbiter's clock gate enable
       at 1. They change power alone, so no bench run through the ports sees
       them, and sign-off's mutant check counts them as survivors.
     - Low
     - ``eco/tb_gating.patch`` binds a check into the patched testbench that
       the arbiter's gated clock has no edge while the arbiter has no
       request, buffered request, credit, held request or reset. Sign-off's
       bench may not reach inside the design, so the check runs in the
       project's own bench runs of both patched configurations.
     - ``make eco-sim`` and ``make GRADE=1250 sim`` (12 runs each with the
       check); ``make gating-faults`` and ``make GRADE=1250 gating-faults``
       (every run fails with each of the three terms held at 1). Sign-off's
       mutant check still lists the three as survivors
     - Closed
   * - L1
     - The south strip holds the multipliers, links, merge nodes, C FIFO and
       registers of eight leaves, and could start above 60%.
     - Medium
     - The outline follows the sizing rule on the derivative's own netlist,
       and the region table is printed at the start of placement, where the
       flow stops above 60%.
     - Run r036 (south strip 48.6% at the start, 43.3% as placed)
     - Closed
   * - L2
     - The root's inputs come from level-two nodes further apart on the wider
       die, and could fail setup.
     - Medium
     - Placement puts the level-one nodes below their leaf pairs and the root
       beside the C out pins.
     - Sign-off's slack check of the derivative; the class read of run r037
       (no path between nodes within 60 ps of failing at SS)
     - Closed
   * - L3
     - The fill bus fans out to 16 banks, a bank column further east on the
       top macro row, while the pass-through crosses the lower two macro rows
       on M6.
     - Medium
     - The fill bus keeps the top row and the pass-through the lower two, on
       the released layers.
     - Sign-off's routing and slack checks of the derivative (0 router
       markers, macro writes +50.8 ps at SS in the class read); run r037
     - Closed
   * - L4
     - Hold at FF is thin in the released block (3.2 ps), and the wider tree
       of the derivative could leave scan hops short.
     - High
     - The pass-through's valid gate moves below its buffer after the tree, as
       in the grade, which left the repairs room for hold.
     - Sign-off's slack check of the derivative (hold +1.6 ps at FF, 18
       endpoints short before the move); ``make DERIVATIVE=leaves8
       hold-count``; run r037
     - Closed
   * - L5
     - The spare groups stand on the derivative's own placement, and a cell
       could lie beyond 25 um of a complete group.
     - Medium
     - The spare stage places its groups by the released rule (115 groups).
     - ``make DERIVATIVE=leaves8 check-chains`` (farthest cell 22.95 um);
       ``make DERIVATIVE=leaves8 spare-faults``; run r037
     - Closed
   * - L6
     - The derivative's edges are longer, so its pins cannot be release 1.2's,
       and an engine of one product cannot abut one of the other.
     - Medium
     - The pins follow the released rules on the derivative's edges, the
       pass-through pairs in bit order level with the lower two macro rows,
       13.248 um higher than at seven leaves. The hand-off holds a pin order
       file of its own, and the integration notes say that only engines of
       one product abut.
     - ``make DERIVATIVE=leaves8 check-floorplan`` (513 twins, 0 apart);
       ``make DERIVATIVE=leaves8 handoff-readback``; run r037
     - Closed
