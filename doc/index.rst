============================
Chemung-SPGEMM documentation
============================

Chemung-SPGEMM is a merge-tree sparse matrix multiply engine, built as one flat
ASAP7 macro at 1.2 GHz. Its documents are these:

* `Chemung-SPGEMM specification <spec.rst>`_ gives the function, the units and
  their flow control, the memories, clocks and resets, the floorplan and the
  budgets.
* `Chemung-SPGEMM interface <interface.rst>`_ gives the ports, the protocols and
  the registers.
* `Chemung-SPGEMM design review <design_review.rst>`_ lists the review findings
  with their fixes and the tests and runs that cover them.
* `Chemung-SPGEMM integration notes <integration.rst>`_ give what the chip must
  provide around the block and the views that it receives.

Run records are kept in runs/.
