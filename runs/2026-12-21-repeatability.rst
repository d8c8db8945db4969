Repeatability of both levels from a clean checkout
==================================================

A sign-off run holds for a commit only if every build of that commit gives
the same databases. We built both levels to GDS twice, side by side,
each from its own fresh clone with an empty build folder, and compared every
figure that the stages print.

How the builds were made and compared
-------------------------------------

Clones ``a`` and ``b`` were taken at ``42064bc``. In each, ``make final gds
views`` built the partition and its views, and a second call, ``make
top-final``, built the top to its GDS. Both ran at the Makefile's thread
counts (4, and 8 for detailed routing), at the same time on the same
machine. Sign-off was not run.

``make stage-figures`` collects per stage and level the figure lines of the
stage reports (cells, area, setup WNS and TNS, hold WNS, fillers), the
router's summary lines (overflow of each global route, the routed and
repaired timing of each repair round, the wiring check), the router's
violation reports, the routed wire length summed from the DEF, and digests
of each DEF, netlist, SPEF, GDS, LEF and Liberty view. ``make
stage-figures-compare OTHER=...`` lists the 145 figures of both builds side
by side and fails on any difference, or when a figure that a stage must give
is missing. ``make stage-figures-bad`` shows both failures on doctored copies
of a build::

    != simd_array  route         setup_wns_ps                                        -18.6   -19.6
    != simd_array  route         setup_wns_ps#2                                       22.0   21
    FAIL stage-figures: 2 of 145 figures differ between build and build/tests/stage_figures/changed
    FAIL stage-figures build/tests/stage_figures/missing: lane_pair cts: no figure hold_wns_ps in 4_cts.log

Result
------

The two builds are equal in all 145 figures, and every DEF, netlist, SPEF,
GDS and view is the same file byte for byte. Both are also equal to the
signed-off databases of both levels. The main figures:

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS (ps), a / b
     - hold WNS (ps), a / b
     - cells, a / b
     - wire length (um), a / b
     - router violations, a / b
   * - ``lane_pair``, clock tree
     - 49.0 / 49.0
     - 6.2 / 6.2
     - 22,966 / 22,966
     - not routed
     - not routed
   * - ``lane_pair``, final
     - 53.6 / 53.6
     - 9.9 / 9.9
     - 23,679 / 23,679
     - 157,485.2 / 157,485.2
     - 0 / 0
   * - ``simd_array``, clock tree
     - 29.0 / 29.0
     - 10.0 / 10.0
     - 27,398 / 27,398
     - not routed
     - not routed
   * - ``simd_array``, route
     - 22.0 / 22.0
     - 10.1 / 10.1
     - 31,354 / 31,354
     - 612,673.6 / 612,673.6
     - 0 / 0
   * - ``simd_array``, slew ECO and final
     - 22.0 / 22.0
     - 10.1 / 10.1
     - 31,354 / 31,354
     - 612,207.9 / 612,207.9
     - 0 / 0

The global routes agree line for line as well, for example the top's first
one, with 3,028 gcell edges over the adjusted capacity by 3,577 tracks and
none over the full capacity, and the partition's last, with 2 edges over by
2 tracks.

Where builds of one commit differed
-----------------------------------

The two builds made the same make calls, and they agree. A build of the
same commit made with a single ``make top-final`` in a clean checkout
(clone ``e``) did not. The top's stages took the partition's timing views
only if they existed when make started (``$(wildcard ...)`` in
``flow/top.mk``). In one call they did not, so the top's floorplan and
placement ran without them, and the clock tree stopped::

    floorplan: no timing view of lane_pair yet, its paths are not timed
    Error: cts.tcl, 11 no slow timing view of the partition

.. list-table::
   :header-rows: 1

   * - top placement of ``42064bc``
     - cells
     - setup WNS (ps)
     - setup TNS (ps)
   * - after ``make final gds views`` (clones ``a`` and ``b``)
     - 22,451
     - -17.6
     - -253.4
   * - in one ``make top-final`` (clone ``e``)
     - 17,904
     - -76.9
     - -1,747.1

A second call saw the views, changed the floorplan's key and built the
floorplan again, which then matched ``a``. The views are now inputs of every
top stage from the floorplan on, and the floorplan and placement read them
without a fallback, so one call builds the partition first and then the top
exactly as two calls do.

Other inputs from outside the checkout
--------------------------------------

We went through what a build takes from outside its checkout and closed
three more ways in which two builds could differ.

The thread count came from the environment (``THREADS ?= 4``), so a shell
that exported ``THREADS`` changed every stage's thread count and key. It is
now set in the Makefile, and only a make argument changes it. The kit's
folder (``FLOW_HOME``), which ORFS installations often export, is set the
same way.

The seeds of synthesis, global placement and detailed routing were the
tools' defaults and were not written anywhere. They are now stated in the
tool files, at the same values, and every placement and route of both levels
takes them. The seeds are not read from the environment: a partition
placement with the seed variable of the layout tool's own make flow
exported at another value gave the same DEF.

The top's GDS merge read the kit's cell layouts in the order of make's
``wildcard``, which older make versions do not sort. The list is sorted now.

Our own Tcl and Python walk the database in its own order, sort the scan
flops and SRAMs with ``lsort`` (which keeps the order of equal keys), and
keep dictionaries in insertion order. The one ``glob`` in the flow, in flat
timing, must find exactly one file.

Thread count
------------

Results do not depend on the thread count. Clone ``d`` of the fixed branch
built both levels with ``THREADS=2`` on the make command line, which at that
commit also set the detailed routes' count, so every stage of it ran on 2
threads. The routes now keep their own count (and their key) unless
``ROUTE_THREADS`` is given. It
is equal to ``a`` (4 threads, 8 for detailed routing) in all 145 figures,
synthesis included. A partition placement at 1 and at 8 threads gave the
same DEF as at 4.

Checks after the fixes
----------------------

.. list-table::
   :header-rows: 1

   * - clone (commit)
     - how it was built
     - against ``a``
   * - ``c`` (``f6b6d78``)
     - one ``make top-final`` in a clean checkout, then ``make views``
     - all 145 figures equal
   * - ``d`` (``f6b6d78``)
     - ``make final gds views THREADS=2``, then ``make top-final THREADS=2``
     - all 145 figures equal
   * - ``f`` (``f6b6d78``)
     - ``make final gds views`` with ``THREADS=9``, ``FLOW_HOME=/nonexistent``,
       ``NUM_CORES=1``, ``OMP_NUM_THREADS=1``, another time zone and locale
       and the layout tool's seed variable exported
     - the partition's netlists, DEFs, SPEF, GDS and views the same files;
       stages ran on 4 and 8 threads with the kit in ``/opt/orfs``
   * - ``g`` (``a01a490``, routes keeping their thread count)
     - ``make final gds views``, then ``make top-final``
     - all 145 figures equal; ``make check-floorplan``, ``check-floorplan-bad``
       and ``equivalence`` pass

The seeds that are now stated are the defaults, and ``c`` confirms that
they change no result.

What was not checked
--------------------

Sign-off was not run on these builds. All seven clones were built on one
machine with one set of tool versions, so a build on another machine or with other
versions is untested. The signed-off databases were compared, but the make
calls that built them are not recorded.
