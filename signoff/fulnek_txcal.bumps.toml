# BUMP MODEL
# Feed points of the bump model for the block's outline (126.576 x
# 164.160 um), 16 um footprints on the M9 straps, as flow/ir_drop.tcl writes
# them into reports/feed_points.toml for the placed design. Every layout on
# this outline (both grades, every ECO) uses them.
[power]
sources.VDD = [
  ["M9", 25.560, 74.080],
  ["M9", 25.560, 78.080],
  ["M9", 25.560, 82.080],
  ["M9", 25.560, 86.080],
  ["M9", 25.560, 90.080],
  ["M9", 19.160, 74.080],
  ["M9", 19.160, 78.080],
  ["M9", 19.160, 82.080],
  ["M9", 19.160, 86.080],
  ["M9", 19.160, 90.080],
  ["M9", 19.160, 24.080],
  ["M9", 19.160, 28.080],
  ["M9", 19.160, 32.080],
  ["M9", 19.160, 36.080],
  ["M9", 19.160, 40.080],
  ["M9", 12.760, 24.080],
  ["M9", 12.760, 28.080],
  ["M9", 12.760, 32.080],
  ["M9", 12.760, 36.080],
  ["M9", 12.760, 40.080],
  ["M9", 6.360, 24.080],
  ["M9", 6.360, 28.080],
  ["M9", 6.360, 32.080],
  ["M9", 6.360, 36.080],
  ["M9", 6.360, 40.080],
  ["M9", 19.160, 124.080],
  ["M9", 19.160, 128.080],
  ["M9", 19.160, 132.080],
  ["M9", 19.160, 136.080],
  ["M9", 19.160, 140.080],
  ["M9", 12.760, 124.080],
  ["M9", 12.760, 128.080],
  ["M9", 12.760, 132.080],
  ["M9", 12.760, 136.080],
  ["M9", 12.760, 140.080],
  ["M9", 6.360, 124.080],
  ["M9", 6.360, 128.080],
  ["M9", 6.360, 132.080],
  ["M9", 6.360, 136.080],
  ["M9", 6.360, 140.080],
  ["M9", 70.360, 24.080],
  ["M9", 70.360, 28.080],
  ["M9", 70.360, 32.080],
  ["M9", 70.360, 36.080],
  ["M9", 70.360, 40.080],
  ["M9", 63.960, 24.080],
  ["M9", 63.960, 28.080],
  ["M9", 63.960, 32.080],
  ["M9", 63.960, 36.080],
  ["M9", 63.960, 40.080],
  ["M9", 57.560, 24.080],
  ["M9", 57.560, 28.080],
  ["M9", 57.560, 32.080],
  ["M9", 57.560, 36.080],
  ["M9", 57.560, 40.080],
  ["M9", 70.360, 124.080],
  ["M9", 70.360, 128.080],
  ["M9", 70.360, 132.080],
  ["M9", 70.360, 136.080],
  ["M9", 70.360, 140.080],
  ["M9", 63.960, 124.080],
  ["M9", 63.960, 128.080],
  ["M9", 63.960, 132.080],
  ["M9", 63.960, 136.080],
  ["M9", 63.960, 140.080],
  ["M9", 57.560, 124.080],
  ["M9", 57.560, 128.080],
  ["M9", 57.560, 132.080],
  ["M9", 57.560, 136.080],
  ["M9", 57.560, 140.080],
  ["M9", 115.160, 24.080],
  ["M9", 115.160, 28.080],
  ["M9", 115.160, 32.080],
  ["M9", 115.160, 36.080],
  ["M9", 115.160, 40.080],
  ["M9", 108.760, 24.080],
  ["M9", 108.760, 28.080],
  ["M9", 108.760, 32.080],
  ["M9", 108.760, 36.080],
  ["M9", 108.760, 40.080],
  ["M9", 115.160, 74.080],
  ["M9", 115.160, 78.080],
  ["M9", 115.160, 82.080],
  ["M9", 115.160, 86.080],
  ["M9", 115.160, 90.080],
  ["M9", 108.760, 74.080],
  ["M9", 108.760, 78.080],
  ["M9", 108.760, 82.080],
  ["M9", 108.760, 86.080],
  ["M9", 108.760, 90.080],
  ["M9", 115.160, 124.080],
  ["M9", 115.160, 128.080],
  ["M9", 115.160, 132.080],
  ["M9", 115.160, 136.080],
  ["M9", 115.160, 140.080],
  ["M9", 108.760, 124.080],
  ["M9", 108.760, 128.080],
  ["M9", 108.760, 132.080],
  ["M9", 108.760, 136.080],
  ["M9", 108.760, 140.080],
]
sources.VSS = [
  ["M9", 54.360, 74.080],
  ["M9", 54.360, 78.080],
  ["M9", 54.360, 82.080],
  ["M9", 54.360, 86.080],
  ["M9", 54.360, 90.080],
  ["M9", 47.960, 74.080],
  ["M9", 47.960, 78.080],
  ["M9", 47.960, 82.080],
  ["M9", 47.960, 86.080],
  ["M9", 47.960, 90.080],
  ["M9", 41.560, 3.080],
  ["M9", 41.560, 7.080],
  ["M9", 41.560, 11.080],
  ["M9", 41.560, 15.080],
  ["M9", 35.160, 3.080],
  ["M9", 35.160, 7.080],
  ["M9", 35.160, 11.080],
  ["M9", 35.160, 15.080],
  ["M9", 41.560, 49.080],
  ["M9", 41.560, 53.080],
  ["M9", 41.560, 57.080],
  ["M9", 41.560, 61.080],
  ["M9", 41.560, 65.080],
  ["M9", 35.160, 49.080],
  ["M9", 35.160, 53.080],
  ["M9", 35.160, 57.080],
  ["M9", 35.160, 61.080],
  ["M9", 35.160, 65.080],
  ["M9", 41.560, 99.080],
  ["M9", 41.560, 103.080],
  ["M9", 41.560, 107.080],
  ["M9", 41.560, 111.080],
  ["M9", 41.560, 115.080],
  ["M9", 35.160, 99.080],
  ["M9", 35.160, 103.080],
  ["M9", 35.160, 107.080],
  ["M9", 35.160, 111.080],
  ["M9", 35.160, 115.080],
  ["M9", 41.560, 149.080],
  ["M9", 41.560, 153.080],
  ["M9", 41.560, 157.080],
  ["M9", 41.560, 161.080],
  ["M9", 35.160, 149.080],
  ["M9", 35.160, 153.080],
  ["M9", 35.160, 157.080],
  ["M9", 35.160, 161.080],
  ["M9", 92.760, 3.080],
  ["M9", 92.760, 7.080],
  ["M9", 92.760, 11.080],
  ["M9", 92.760, 15.080],
  ["M9", 86.360, 3.080],
  ["M9", 86.360, 7.080],
  ["M9", 86.360, 11.080],
  ["M9", 86.360, 15.080],
  ["M9", 92.760, 49.080],
  ["M9", 92.760, 53.080],
  ["M9", 92.760, 57.080],
  ["M9", 92.760, 61.080],
  ["M9", 92.760, 65.080],
  ["M9", 86.360, 49.080],
  ["M9", 86.360, 53.080],
  ["M9", 86.360, 57.080],
  ["M9", 86.360, 61.080],
  ["M9", 86.360, 65.080],
  ["M9", 92.760, 99.080],
  ["M9", 92.760, 103.080],
  ["M9", 92.760, 107.080],
  ["M9", 92.760, 111.080],
  ["M9", 92.760, 115.080],
  ["M9", 86.360, 99.080],
  ["M9", 86.360, 103.080],
  ["M9", 86.360, 107.080],
  ["M9", 86.360, 111.080],
  ["M9", 86.360, 115.080],
  ["M9", 92.760, 149.080],
  ["M9", 92.760, 153.080],
  ["M9", 92.760, 157.080],
  ["M9", 92.760, 161.080],
  ["M9", 86.360, 149.080],
  ["M9", 86.360, 153.080],
  ["M9", 86.360, 157.080],
  ["M9", 86.360, 161.080],
]
