# Metal-only ECO settings of the 1 GHz grade

# M3.S.6, found by the drc draws with seeds 1 and 2 after release 1.2
set drc_markers {
  {M3.S.6 M3 150.030 127.400 150.060 127.430}
}
