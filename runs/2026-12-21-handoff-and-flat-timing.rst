Hand-off views, the top's pins on the notch's edge, and flat timing
===================================================================

``make handoff`` ran at ``f8176cc`` with ``THREADS=2`` on the final
databases of both levels, whose sign-off runs are in ``signoff.csv``
(``lane_pair`` on the files of ``7c7e729``, ``simd_array`` on those of
``1e1c134``). The top's final stage ran again at ``6a3121a`` to draw the
pins out to the notch's edge; its netlist is the same, and its DEF differs
in the 740 pin shapes only. The flat timing and the Liberty check read the
netlists and extraction of the sign-off runs themselves. The whole target
took 1 min 16 s after the layout and sign-off were built: the top's views
(3 x 4 s), copies and checks, and the flat timing of both modes (39 s).
From a clean checkout make also streams the top's GDS again (14 to 18 s),
because that step has no stage key and goes by file dates. The streamed GDS
of the signed-off DEF was the same file, byte for byte.

A trial with another thread count (3, where the layout was built with 2)
made the partition's stages from the floorplan to the final database and
the top's from the floorplan to the clock tree again, because every stage
key holds the thread count. Their outputs came out the same, byte for
byte, but routing could not be relied on to, so ``make handoff`` now stops
when ``THREADS`` differs from the count in both levels' final keys. Run
again at ``THREADS=2``, after the top's final stage, it took 1 min 18 s.

Pins on the notch's edge
------------------------

The top's ports stood 0.1 um inside the notch's edge (``port_setback``),
because the router takes the notch as an obstruction and a pin touching it
breaks the short and end-of-line rules against it. The controller tile's
wires would then have had to cross the outline. The final stage now widens
each pin shape to the edge after routing. The router's check of the pin
strip flags a short and an end-of-line rule of every pin against the notch
(1480 markers), which is the obstruction that stands for the tile and no
metal, and nothing between nets. We tried it first on a copy of the
signed-off top:

.. list-table::
   :header-rows: 1

   * - item
     - signed off
     - pins drawn out
   * - outer end of the 740 pins
     - x = 261.692 um, 0.1 um inside the edge
     - x = 261.792 um, on the edge
   * - sign-off ``routing`` (opens, shorts, router rules)
     - pass, 6 of 6
     - pass, 6 of 6 (``--only routing``, 262 s at ``-j 3``)
   * - sign-off ``lvs``
     - pass, 7 of 7
     - pass, 7 of 7 (``--only lvs``, 195 s at ``-j 3``)
   * - the flow's KLayout deck on a 4.5 x 118.5 um clip of the pin column
     - 7005 markers, all from the clip's cut edges and the kit cells' stock
       rules
     - the same 7005, place for place
   * - router's check of the pin strip, between nets
     - 0
     - 0
   * - ``scripts/check_abstract.py`` on the top
     - fails, 1480 faults (pins not on the edge)
     - pass

Not run on the changed top: the sign-off command's whole run, whose drc
check samples its own windows, and which the rebuild will give. Until then
the top's shipped SPEF is sign-off's extraction of the database before the
pins were drawn out, so the 0.1 um of pin metal on each port net is not in
it.

View checks
-----------

The sign-off command has no abstract check for a block, and its drawn
group's ``lef`` check stops on ASAP7::

    ERROR lef          0 of 1 items passed, 0 s
            error run: asap7 has no deck for drawn layouts

``scripts/check_abstract.py`` stands in for it::

    PASS abstract lane_pair: pins equal to the design's and on the outline's edge, obstructions cover the die
    PASS abstract simd_array: pins equal to the design's and on the notch's edge, obstructions cover the die

and ``make handoff-abstract-bad`` shows it failing on the top's abstract
with its obstructions over the bounding box::

    FAIL abstract: obstruction on Active at [0.0, 0.0, 524.88, 116.505] reaches past the outline

The top's Liberty views against flat timing, worst setup (max) and hold
(min) slack of each port's paths under the same plain constraints, in ps.
The largest difference of a port is over its six figures.

.. list-table::
   :header-rows: 1

   * - port
     - slow max, flat
     - slow max, view
     - slow min, flat
     - slow min, view
     - largest difference
   * - ``op_valid``
     - 1192.24
     - 1192.24
     - -310.97
     - -310.97
     - 0.00
   * - ``op_data[0]``
     - 1276.73
     - 1276.73
     - -321.79
     - -321.79
     - 0.00
   * - ``axi_rvalid``
     - 1003.85
     - 1006.85
     - -282.00
     - -282.00
     - 3.00
   * - ``ahb_hwdata[0]``
     - 1999.69
     - 1999.69
     - -23.30
     - -23.30
     - 0.00
   * - ``op_ready``
     - 434.36
     - 433.99
     - 555.22
     - 554.79
     - 0.43
   * - ``res_valid``
     - 466.36
     - 466.14
     - 530.65
     - 530.25
     - 0.40
   * - ``axi_wdata[0]``
     - 419.86
     - 419.69
     - 566.01
     - 565.93
     - 0.17
   * - ``ahb_hrdata[0]``
     - 1781.26
     - 1781.08
     - 342.28
     - 342.08
     - 0.20

::

    PASS liberty arcs: 48 slacks within 5 ps of flat timing, the largest difference 3.00 ps

The one difference near the tolerance is the setup arc of ``axi_rvalid``
into ``u_io.read_beats_open[7]`` at the slow corner (1.87 ps at typical),
where the view is the optimistic side. The same path read 1003.85 ps in a
session with the partition's views, so it is the model writer's, not the
partitions'. This input has the least margin at sign-off (+0.8 ps), so
chip-level timing of it should take the netlist rather than the view. A
first run without derating on the view side put the output paths 10 to
31 ps on the optimistic side: the clock-to-output delays in the views carry
no derating and take it from the reader.

With ``op_valid``'s tables in the slow view scaled by 1.5
(``make handoff-liberty-bad``)::

    FAIL liberty arcs: op_valid slow max view 1249.36 ps, flat 1192.24 ps, +57.12 ps apart
    FAIL liberty arcs: op_valid slow min view -462.45 ps, flat -310.97 ps, -151.48 ps apart
    FAIL liberty arcs: 2 of 48 slacks off by more than 5 ps or not timed

Flat timing
-----------

``make top-flat-timing`` on the sign-off netlists and extraction of both
levels, each mode's own constraints. The summary line of each report, then
the five worst setup and hold endpoints over all path groups (slack in ps,
path group in brackets). None of these paths reaches an SRAM, so none is an
estimate. The full reports are in ``build/handoff/simd_array/``.

::

    flat func slow setup_wns_ps 23.6 tns_ps 0.0 hold_wns_ps 11.2
      setup    23.63  u_io.read_beats_open[7]$_DFF_P_/D  (clk)
      setup    30.67  u_io.read_beats_open[6]$_DFF_P_/D  (clk)
      setup    52.84  u_io.read_beats_open[5]$_DFF_P_/D  (clk)
      setup    60.80  u_part0/u_lane_even.g_stage[1].compare[25]$_DFF_P_/D  (clk)
      setup    60.80  u_part1/u_lane_even.g_stage[1].compare[25]$_DFF_P_/D  (clk)
      hold     11.16  u_issue.wait_bank$_SDFF_PP0_/SI  (clk)
      hold     11.89  u_issue.depth[0]$_SDFFE_PP0P_/SI  (clk)
      hold     12.82  u_issue.stored[2]$_SDFF_PP0_/SI  (clk)
      hold     13.22  u_issue.head_entry[1]$_DFF_P_/SI  (clk)
      hold     13.48  u_issue.pipe_bank[1]$_DFF_P_/SI  (clk)
    flat func fast setup_wns_ps 261.2 tns_ps 0.0 hold_wns_ps 9.0
      setup   261.18  u_io.read_beats_open[7]$_DFF_P_/D  (clk)
      setup   265.35  u_io.read_beats_open[6]$_DFF_P_/D  (clk)
      setup   278.16  u_io.read_beats_open[5]$_DFF_P_/D  (clk)
      setup   284.63  u_io.u_write_channel.len_count[4]$_DFF_P_/D  (clk)
      setup   289.81  u_io.u_write_channel.slots_used[4]$_DFF_P_/D  (clk)
      hold      8.97  u_sc_east.out_data[42]$_DFF_P_/SI  (clk)
      hold      9.66  u_io.u_write_channel.g_entry[11].entry[47]$_DFF_P_/SI  (clk)
      hold      9.67  u_iq_west.out_wdata[92]$_DFF_P_/SI  (clk)
      hold      9.67  u_sc_east.out_data[93]$_DFF_P_/SI  (clk)
      hold      9.68  u_part0/bc_fields_q[27]$_DFF_P_/SI  (clk)
    flat shift slow setup_wns_ps 943.6 tns_ps 0.0 hold_wns_ps 11.2
      setup   943.57  u_cross.u_request_sync.stage1$_DFF_P_/D  (path delay)
      setup   949.41  u_cross.cmd_base[29]$_DFF_P_/D  (path delay)
      setup   960.34  u_cross.cmd_stride[30]$_DFF_P_/D  (path delay)
      setup   969.15  u_cross.cmd_stride[13]$_DFF_P_/D  (path delay)
      setup   971.45  u_cross.cmd_row_beats[7]$_DFF_P_/D  (path delay)
      hold     11.16  u_issue.wait_bank$_SDFF_PP0_/SI  (clk)
      hold     11.89  u_issue.depth[0]$_SDFFE_PP0P_/SI  (clk)
      hold     12.82  u_issue.stored[2]$_SDFF_PP0_/SI  (clk)
      hold     13.22  u_issue.head_entry[1]$_DFF_P_/SI  (clk)
      hold     13.48  u_issue.pipe_bank[1]$_DFF_P_/SI  (clk)
    flat shift fast setup_wns_ps 1028.1 tns_ps 0.0 hold_wns_ps 9.0
      setup  1028.07  u_cross.u_request_sync.stage1$_DFF_P_/D  (path delay)
      setup  1032.06  u_cross.cmd_base[29]$_DFF_P_/D  (path delay)
      setup  1034.33  u_cross.cmd_stride[30]$_DFF_P_/D  (path delay)
      setup  1041.47  u_cross.cmd_stride[13]$_DFF_P_/D  (path delay)
      setup  1042.65  u_cross.cmd_row_beats[7]$_DFF_P_/D  (path delay)
      hold      8.97  u_sc_east.out_data[42]$_DFF_P_/SI  (clk)
      hold      9.66  u_io.u_write_channel.g_entry[11].entry[47]$_DFF_P_/SI  (clk)
      hold      9.67  u_iq_west.out_wdata[92]$_DFF_P_/SI  (clk)
      hold      9.67  u_sc_east.out_data[93]$_DFF_P_/SI  (clk)
      hold      9.68  u_part0/bc_fields_q[27]$_DFF_P_/SI  (clk)

The worst setup endpoint of the functional mode is the one that sign-off
found on the AXI read-valid input, where sign-off read +0.8 ps with the same
constraints and extraction and the partitions as their views. The 22.8 ps
between the two figures were not examined in this run. In shift mode the
worst setup endpoints are those of the command crossing, under its bounded
delay.
