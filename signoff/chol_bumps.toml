# Bump feed points on the M9 straps for the static drop, written by
# scripts/write_bump_sources.tcl (make bumps) from the power grid. Do not edit.

[power]
sources.VDD = [
  ["M9", 7.285, 18.000],
  ["M9", 7.285, 25.000],
  ["M9", 7.285, 32.000],
  ["M9", 57.285, 18.000],
  ["M9", 57.285, 25.000],
  ["M9", 57.285, 32.000],
  ["M9", 107.285, 18.000],
  ["M9", 107.285, 25.000],
  ["M9", 107.285, 32.000],
  ["M9", 157.285, 18.000],
  ["M9", 157.285, 25.000],
  ["M9", 157.285, 32.000],
  ["M9", 207.285, 18.000],
  ["M9", 207.285, 25.000],
  ["M9", 207.285, 32.000],
  ["M9", 257.285, 18.000],
  ["M9", 257.285, 25.000],
  ["M9", 257.285, 32.000],
  ["M9", 7.285, 68.000],
  ["M9", 7.285, 75.000],
  ["M9", 7.285, 82.000],
  ["M9", 57.285, 68.000],
  ["M9", 57.285, 75.000],
  ["M9", 57.285, 82.000],
  ["M9", 107.285, 68.000],
  ["M9", 107.285, 75.000],
  ["M9", 107.285, 82.000],
  ["M9", 157.285, 68.000],
  ["M9", 157.285, 75.000],
  ["M9", 157.285, 82.000],
  ["M9", 207.285, 68.000],
  ["M9", 207.285, 75.000],
  ["M9", 207.285, 82.000],
  ["M9", 257.285, 68.000],
  ["M9", 257.285, 75.000],
  ["M9", 257.285, 82.000],
  ["M9", 7.285, 118.000],
  ["M9", 7.285, 125.000],
  ["M9", 7.285, 132.000],
  ["M9", 57.285, 118.000],
  ["M9", 57.285, 125.000],
  ["M9", 57.285, 132.000],
  ["M9", 107.285, 118.000],
  ["M9", 107.285, 125.000],
  ["M9", 107.285, 132.000],
  ["M9", 157.285, 118.000],
  ["M9", 157.285, 125.000],
  ["M9", 157.285, 132.000],
  ["M9", 207.285, 118.000],
  ["M9", 207.285, 125.000],
  ["M9", 207.285, 132.000],
  ["M9", 257.285, 118.000],
  ["M9", 257.285, 125.000],
  ["M9", 257.285, 132.000],
]
sources.VSS = [
  ["M9", 22.910, 43.000],
  ["M9", 22.910, 50.000],
  ["M9", 22.910, 57.000],
  ["M9", 72.910, 43.000],
  ["M9", 72.910, 50.000],
  ["M9", 72.910, 57.000],
  ["M9", 122.910, 43.000],
  ["M9", 122.910, 50.000],
  ["M9", 122.910, 57.000],
  ["M9", 172.910, 43.000],
  ["M9", 172.910, 50.000],
  ["M9", 172.910, 57.000],
  ["M9", 222.910, 43.000],
  ["M9", 222.910, 50.000],
  ["M9", 222.910, 57.000],
  ["M9", 22.910, 93.000],
  ["M9", 22.910, 100.000],
  ["M9", 22.910, 107.000],
  ["M9", 72.910, 93.000],
  ["M9", 72.910, 100.000],
  ["M9", 72.910, 107.000],
  ["M9", 122.910, 93.000],
  ["M9", 122.910, 100.000],
  ["M9", 122.910, 107.000],
  ["M9", 172.910, 93.000],
  ["M9", 172.910, 100.000],
  ["M9", 172.910, 107.000],
  ["M9", 222.910, 93.000],
  ["M9", 222.910, 100.000],
  ["M9", 222.910, 107.000],
  ["M9", 22.910, 143.000],
  ["M9", 22.910, 150.000],
  ["M9", 22.910, 157.000],
  ["M9", 72.910, 143.000],
  ["M9", 72.910, 150.000],
  ["M9", 72.910, 157.000],
  ["M9", 122.910, 143.000],
  ["M9", 122.910, 150.000],
  ["M9", 122.910, 157.000],
  ["M9", 172.910, 143.000],
  ["M9", 172.910, 150.000],
  ["M9", 172.910, 157.000],
  ["M9", 222.910, 143.000],
  ["M9", 222.910, 150.000],
  ["M9", 222.910, 157.000],
]
