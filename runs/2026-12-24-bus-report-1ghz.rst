Bus report of the released 1 GHz top
====================================

One run of ``make GRADE=1ghz bus-report`` at ``18233a6``, on the build of
the released 1 GHz top: DEF ``build/1ghz/simd_array/6_final.def``, sha256
``90508b803030``, byte-identical to release 1.3.2's. ``scripts/doc_tables.py
signed`` found that release 1.3.2's sign-off run of ``simd_array_1ghz``
(PASS 30, ``runs/2026-12-23-release-1.3.2.rst``) took this DEF, so the hops
were timed on that run's SS and FF parasitics. The run took 5 s. Its
figures fill the 1 GHz column of ``doc/bus_plan.rst``, section "The 1 GHz
grade"; the 900 MHz column there repeats that file's generated tables.

Excerpt of the report (tightest hops of each bus, and the 900 MHz grade's
tightest hops where they differ; slack is setup at SS):

.. code-block:: text

   bus parasitics: sign-off parasitics build/signoff/simd_array_1ghz/parasitics/SS.spef build/signoff/simd_array_1ghz/parasitics/FF.spef
   bus broadcast  east station to P0         128.7 um    292.4 ps
   bus request    east station to P0         126.3 um    236.0 ps
   bus scatter    P3 to west station          95.7 um    124.9 ps
   bus scatter    P2 to east station          78.4 um    131.2 ps
   bus reduction  station 0 to quad 0         92.3 um     36.7 ps
   bus reduction  P7 to pair 3                62.0 um     46.8 ps
   bus reduction  station 3 to quad 1         10.3 um     70.4 ps
   bus request    west station to P5         102.9 um    334.4 ps
   bus neighbor   P3 to P2                    10.0 um    535.7 ps
   bus neighbor   P6 to P5                    20.9 um    554.2 ps
   bus feedthroughs: 0 arcs from a data input to an output; 478 from the clock to an output

Every other hop of every bus has 70 ps or more. The latencies in the same
section (5 broadcast and 6 reduction cycles) are release 1.3.2's
latency-netlist runs on both grades' final netlists, not rerun here.

``.ci/run`` on a clean clone of ``0c46dd9`` with an empty ``HOME`` passed
in 923 s.
