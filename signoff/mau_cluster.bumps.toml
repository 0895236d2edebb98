# ==============================================================================
# mau_cluster.bumps.toml : supply bumps of the base outline
# ==============================================================================

# Each flip-chip bump at (25 + 50i, 25 + 50j) um feeds the M9 straps of its
# rail under its 16 um pad, VDD where i + j is even. The points lie on the
# two straps under each pad, 4 um apart along them.
[power]
sources.VDD = [
  ["M9", 20.036, 19.0], ["M9", 20.036, 23.0], ["M9", 20.036, 27.0], ["M9", 20.036, 31.0],
  ["M9", 28.036, 19.0], ["M9", 28.036, 23.0], ["M9", 28.036, 27.0], ["M9", 28.036, 31.0],
  ["M9", 20.036, 119.0], ["M9", 20.036, 123.0], ["M9", 20.036, 127.0], ["M9", 20.036, 131.0],
  ["M9", 28.036, 119.0], ["M9", 28.036, 123.0], ["M9", 28.036, 127.0], ["M9", 28.036, 131.0],
  ["M9", 68.036, 69.0], ["M9", 68.036, 73.0], ["M9", 68.036, 77.0], ["M9", 68.036, 81.0],
  ["M9", 76.036, 69.0], ["M9", 76.036, 73.0], ["M9", 76.036, 77.0], ["M9", 76.036, 81.0],
  ["M9", 124.036, 19.0], ["M9", 124.036, 23.0], ["M9", 124.036, 27.0], ["M9", 124.036, 31.0],
  ["M9", 132.036, 19.0], ["M9", 132.036, 23.0], ["M9", 132.036, 27.0], ["M9", 132.036, 31.0],
  ["M9", 124.036, 119.0], ["M9", 124.036, 123.0], ["M9", 124.036, 127.0], ["M9", 124.036, 131.0],
  ["M9", 132.036, 119.0], ["M9", 132.036, 123.0], ["M9", 132.036, 127.0], ["M9", 132.036, 131.0],
  ["M9", 172.036, 69.0], ["M9", 172.036, 73.0], ["M9", 172.036, 77.0], ["M9", 172.036, 81.0],
  ["M9", 180.036, 69.0], ["M9", 180.036, 73.0], ["M9", 180.036, 77.0], ["M9", 180.036, 81.0],
  ["M9", 220.036, 19.0], ["M9", 220.036, 23.0], ["M9", 220.036, 27.0], ["M9", 220.036, 31.0],
  ["M9", 220.036, 119.0], ["M9", 220.036, 123.0], ["M9", 220.036, 127.0], ["M9", 220.036, 131.0]
]
sources.VSS = [
  ["M9", 24.036, 69.0], ["M9", 24.036, 73.0], ["M9", 24.036, 77.0], ["M9", 24.036, 81.0],
  ["M9", 32.036, 69.0], ["M9", 32.036, 73.0], ["M9", 32.036, 77.0], ["M9", 32.036, 81.0],
  ["M9", 72.036, 19.0], ["M9", 72.036, 23.0], ["M9", 72.036, 27.0], ["M9", 72.036, 31.0],
  ["M9", 80.036, 19.0], ["M9", 80.036, 23.0], ["M9", 80.036, 27.0], ["M9", 80.036, 31.0],
  ["M9", 72.036, 119.0], ["M9", 72.036, 123.0], ["M9", 72.036, 127.0], ["M9", 72.036, 131.0],
  ["M9", 80.036, 119.0], ["M9", 80.036, 123.0], ["M9", 80.036, 127.0], ["M9", 80.036, 131.0],
  ["M9", 120.036, 69.0], ["M9", 120.036, 73.0], ["M9", 120.036, 77.0], ["M9", 120.036, 81.0],
  ["M9", 128.036, 69.0], ["M9", 128.036, 73.0], ["M9", 128.036, 77.0], ["M9", 128.036, 81.0],
  ["M9", 168.036, 19.0], ["M9", 168.036, 23.0], ["M9", 168.036, 27.0], ["M9", 168.036, 31.0],
  ["M9", 176.036, 19.0], ["M9", 176.036, 23.0], ["M9", 176.036, 27.0], ["M9", 176.036, 31.0],
  ["M9", 168.036, 119.0], ["M9", 168.036, 123.0], ["M9", 168.036, 127.0], ["M9", 168.036, 131.0],
  ["M9", 176.036, 119.0], ["M9", 176.036, 123.0], ["M9", 176.036, 127.0], ["M9", 176.036, 131.0],
  ["M9", 224.036, 69.0], ["M9", 224.036, 73.0], ["M9", 224.036, 77.0], ["M9", 224.036, 81.0]
]
