# Bump feed points on the M9 straps for the static drop, written by
# scripts/write_bump_sources.tcl (make bumps) from the power grid. Do not edit.

[power]
sources.VDD = [
  ["M9", 16.660, 18.000],
  ["M9", 16.660, 25.000],
  ["M9", 16.660, 32.000],
  ["M9", 66.660, 18.000],
  ["M9", 66.660, 25.000],
  ["M9", 66.660, 32.000],
  ["M9", 116.660, 18.000],
  ["M9", 116.660, 25.000],
  ["M9", 116.660, 32.000],
  ["M9", 166.660, 18.000],
  ["M9", 166.660, 25.000],
  ["M9", 166.660, 32.000],
  ["M9", 216.660, 18.000],
  ["M9", 216.660, 25.000],
  ["M9", 216.660, 32.000],
  ["M9", 266.660, 18.000],
  ["M9", 266.660, 25.000],
  ["M9", 266.660, 32.000],
  ["M9", 16.660, 68.000],
  ["M9", 16.660, 75.000],
  ["M9", 16.660, 82.000],
  ["M9", 66.660, 68.000],
  ["M9", 66.660, 75.000],
  ["M9", 66.660, 82.000],
  ["M9", 116.660, 68.000],
  ["M9", 116.660, 75.000],
  ["M9", 116.660, 82.000],
  ["M9", 166.660, 68.000],
  ["M9", 166.660, 75.000],
  ["M9", 166.660, 82.000],
  ["M9", 216.660, 68.000],
  ["M9", 216.660, 75.000],
  ["M9", 216.660, 82.000],
  ["M9", 266.660, 68.000],
  ["M9", 266.660, 75.000],
  ["M9", 266.660, 82.000],
  ["M9", 16.660, 118.000],
  ["M9", 16.660, 125.000],
  ["M9", 16.660, 132.000],
  ["M9", 66.660, 118.000],
  ["M9", 66.660, 125.000],
  ["M9", 66.660, 132.000],
  ["M9", 116.660, 118.000],
  ["M9", 116.660, 125.000],
  ["M9", 116.660, 132.000],
  ["M9", 166.660, 118.000],
  ["M9", 166.660, 125.000],
  ["M9", 166.660, 132.000],
  ["M9", 216.660, 118.000],
  ["M9", 216.660, 125.000],
  ["M9", 216.660, 132.000],
  ["M9", 266.660, 118.000],
  ["M9", 266.660, 125.000],
  ["M9", 266.660, 132.000],
  ["M9", 16.660, 168.000],
  ["M9", 16.660, 175.000],
  ["M9", 16.660, 182.000],
  ["M9", 66.660, 168.000],
  ["M9", 66.660, 175.000],
  ["M9", 66.660, 182.000],
  ["M9", 116.660, 168.000],
  ["M9", 116.660, 175.000],
  ["M9", 116.660, 182.000],
  ["M9", 166.660, 168.000],
  ["M9", 166.660, 175.000],
  ["M9", 166.660, 182.000],
  ["M9", 216.660, 168.000],
  ["M9", 216.660, 175.000],
  ["M9", 216.660, 182.000],
  ["M9", 266.660, 168.000],
  ["M9", 266.660, 175.000],
  ["M9", 266.660, 182.000],
]
sources.VSS = [
  ["M9", 29.160, 43.000],
  ["M9", 29.160, 50.000],
  ["M9", 29.160, 57.000],
  ["M9", 79.160, 43.000],
  ["M9", 79.160, 50.000],
  ["M9", 79.160, 57.000],
  ["M9", 129.160, 43.000],
  ["M9", 129.160, 50.000],
  ["M9", 129.160, 57.000],
  ["M9", 179.160, 43.000],
  ["M9", 179.160, 50.000],
  ["M9", 179.160, 57.000],
  ["M9", 229.160, 43.000],
  ["M9", 229.160, 50.000],
  ["M9", 229.160, 57.000],
  ["M9", 279.160, 43.000],
  ["M9", 279.160, 50.000],
  ["M9", 279.160, 57.000],
  ["M9", 29.160, 93.000],
  ["M9", 29.160, 100.000],
  ["M9", 29.160, 107.000],
  ["M9", 79.160, 93.000],
  ["M9", 79.160, 100.000],
  ["M9", 79.160, 107.000],
  ["M9", 129.160, 93.000],
  ["M9", 129.160, 100.000],
  ["M9", 129.160, 107.000],
  ["M9", 179.160, 93.000],
  ["M9", 179.160, 100.000],
  ["M9", 179.160, 107.000],
  ["M9", 229.160, 93.000],
  ["M9", 229.160, 100.000],
  ["M9", 229.160, 107.000],
  ["M9", 279.160, 93.000],
  ["M9", 279.160, 100.000],
  ["M9", 279.160, 107.000],
  ["M9", 29.160, 143.000],
  ["M9", 29.160, 150.000],
  ["M9", 29.160, 157.000],
  ["M9", 79.160, 143.000],
  ["M9", 79.160, 150.000],
  ["M9", 79.160, 157.000],
  ["M9", 129.160, 143.000],
  ["M9", 129.160, 150.000],
  ["M9", 129.160, 157.000],
  ["M9", 179.160, 143.000],
  ["M9", 179.160, 150.000],
  ["M9", 179.160, 157.000],
  ["M9", 229.160, 143.000],
  ["M9", 229.160, 150.000],
  ["M9", 229.160, 157.000],
  ["M9", 279.160, 143.000],
  ["M9", 279.160, 150.000],
  ["M9", 279.160, 157.000],
]
