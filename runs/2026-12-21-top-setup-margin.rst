Top level: setup margin on the AXI read-valid input
===================================================

The recorded sign-off of ``1e1c134`` left +0.8 ps of setup at SS on
``axi_rvalid`` into ``u_io.read_beats_open[7]``. The input arrives 500 ps
after the core clock's mean arrival, and from there went through the R
handshake's AND and an eight-bit adder chain of full adders into the count
of open read beats (about 390 ps). The layout flow read the same path 13 to
20 ps better than sign-off.

Causes
------

Two things differed between the flow and sign-off. The constraints take
the port budgets' reference register from the helper that sign-off gives
them, and with the slow and the fast corner loaded together it picks the
register nearest the mean arrival at both at once. Sign-off times one
corner a session and picks it at that corner alone. On the ``1e1c134``
layout the flow's reference sat early enough to give the AXI inputs more
room than sign-off did. The rest was the adder itself, which no repair
could shorten further.

Fixes
-----

- RTL (``53f1130``): both next counts of open read beats and bursts are
  formed from registers ahead of the handshake, which now drives only the
  select. The io unit test (17 of 17), the top bench (16 of 16), coverage
  (3 of 3) and mutants (2 of 2) passed on it (``signoff run --only
  lock,design,bench,coverage,mutants``), as did the latency bench.
- Flow (``468db32``, ``c057e04``): the stages behind the top's tree pick the
  reference register at the slow corner, where setup binds (a hook in
  ``tools/layout_hooks.tcl``, called from ``read_top_tree_sdc``). The log
  names it (``port budgets: clk from u_io.ar_len[0]$_DFFE_PP_/CLK, 2.5 ps
  from the mean at slow``).

Results
-------

Sign-off ``--only slack,clocks,electrical`` on the layout of ``c057e04``
(build of that commit, before the clock-tree and scan changes):

.. list-table::
   :header-rows: 1

   * - figure
     - ``1e1c134`` (recorded)
     - ``c057e04``
   * - setup at SS, worst path
     - +0.8 ps, ``axi_rvalid`` to ``read_beats_open[7]``
     - +32.8 ps, ``axi_rvalid`` to ``u_write_channel.slots_used[4]``
   * - setup at SS, ``read_beats_open[7]``
     - +0.8 ps
     - +45.1 ps
   * - hold at FF
     - +8.9 ps
     - +10.0 ps
   * - setup the flow read after the ECO
     - +22.0 ps
     - +26.5 ps

The flow now reads setup 6 ps below sign-off instead of 13 to 20 ps above
it. The remaining difference is extraction: the flow's ECO stage reads its
own SPEF, and sign-off extracts again.

Scripts that can't fail silently
--------------------------------

- The detailed router's markers are counted by one procedure
  (``router_markers`` in ``flow/checks.tcl``), used by the top's route and
  ECO stages and now also by the partition's route and final stages. A
  missing report, or one with text but no marker line it can read, stops
  the stage.
- The ECO stage's list of slew misses must read every line of the timer's
  report and agree with the timer's own count of misses. Its first run
  stopped on a log message printed inside the report (``eco: slew report
  line not read: [INFO ...]``), which is the failure on a bad input; such
  lines are now allowed. A later layout put an output port among the
  misses, which the stage could not look up; ports are now handled.
- The routed repair no longer frees the larger scan flops, since the ECO
  stage sizes up the station flops that drive slow wires (53 pins over
  300 ps before the ECO on the ``c057e04`` layout, 19 cells sized up, none
  after).
