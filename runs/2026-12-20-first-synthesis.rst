First synthesis and register-file depth
=======================================

The first synthesis of ``lane_pair`` (``make synth``, commit ``db86bd7``
RTL with ``NUM_REGS`` = 16) gave 18,399 cells, 3,791 of them registers,
and 4,078 um2 of cell area. The specification plans about 26,000 cells a
partition and lets the register file move between 8 and 24 entries to come
near it. A second synthesis of the same RTL with ``NUM_REGS`` = 24 gave
19,569 cells (4,335 registers, 4,338 um2).

.. list-table::
   :header-rows: 1

   * - NUM_REGS
     - cells
     - registers
     - area (um2)
     - estimated worst slack (ps)
   * - 16
     - 18,399
     - 3,791
     - 4,078
     - -36
   * - 24
     - 19,569
     - 4,335
     - 4,338
     - -73

Each extra register costs about 146 cells a partition, because the read
ports are AND-OR trees of one cell a bit. Even 24 entries stay 25% below
the plan, so we took 24, the accepted depth nearest the planned size
(commit ``45484a3``). The partition is smaller than planned mainly because
the FMA came out at about 4,000 cells, and the estimate in the plan
assumed a larger datapath.

The estimated slack is synthesis's own figure with ideal clocks and no
placement. Its worst path at 24 entries starts at the ``part_id`` strap,
which the partition SDC of that commit gives the same 634 ps input budget
as a bus input. The strap is a tie cell at the top, so the budget is
pessimistic there.
