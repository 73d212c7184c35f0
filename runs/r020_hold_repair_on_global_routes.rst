r020 Hold repair moved to the global routes (failed)
=====================================================

Two trials of moving the clock tree stage's hold repair off placement
estimates, both from the flow of run r019 with the chain windows of run r021
in the second.

First trial: the clock tree stage repaired setup alone, and hold was repaired
first after global routing, at both corners and in shift mode, then on the
extracted wires of the eco stage. The repair after global routing found 2,951
ends short of its margin, put in 5,071 and 49 buffers, and stopped with the
message that the rows had no room near the failing ends for more hold cells;
654 ends that missed hold would have taken setup slack. The eco stage found
876 ends short and could add no buffer. The routed layout (0 router
violations) ended at -30.8 ps of hold at FF on extracted wires (flow report,
no derates), TNS -4,094 ps, with setup at +19.1 ps at SS. Hold buffers: clock
tree 67, global route 5,120, eco 0 (scan 10, functional 9, macro 1,902, port
3,266); 101,508 standard cells.

Second trial: the clock tree stage repaired setup and hold as before, but on
a global route of the whole design (estimate_parasitics -global_routing)
rather than placement estimates. The repair put in 5,858, 39 and 33 hold
buffers and again found no room for more, leaving -21.3 ps at FF (TNS
-1,807 ps); the repair after global routing added 47 and ended at -19.8 ps.
The eco stage then added 2,635 buffers on the extracted wires, and its
detailed placement stopped, 1,181 sites short of room. No layout was made.

Decided: hold repair needs the freedom to move cells that it has only on
placement estimates; on global routes it runs out of room at the crowded
ends. The flow keeps hold repair at the clock tree stage on placement
estimates (settings cts_repair_hold and cts_repair_parasitics), and the
padding that no violation asks for is taken back by the chain order and by
repairing only the ends that miss their margin (runs r021, r022). Sign-off was
not run on either trial.
