# BUMP MODEL
# Feed points of the bump model for the compact derivative's outline
# (141.264 x 118.800 um), 16 um footprints on the M9 straps. Copied from the
# reports/feed_points.toml that flow/ir_drop.tcl writes for the derivative's
# placed design; make ci-compact fails when they differ.
[power]
sources.VDD = [
  ["M9", 25.560, 51.400],
  ["M9", 25.560, 55.400],
  ["M9", 25.560, 59.400],
  ["M9", 25.560, 63.400],
  ["M9", 25.560, 67.400],
  ["M9", 19.160, 51.400],
  ["M9", 19.160, 55.400],
  ["M9", 19.160, 59.400],
  ["M9", 19.160, 63.400],
  ["M9", 19.160, 67.400],
  ["M9", 25.560, 5.400],
  ["M9", 25.560, 9.400],
  ["M9", 25.560, 13.400],
  ["M9", 25.560, 17.400],
  ["M9", 19.160, 5.400],
  ["M9", 19.160, 9.400],
  ["M9", 19.160, 13.400],
  ["M9", 19.160, 17.400],
  ["M9", 12.760, 5.400],
  ["M9", 12.760, 9.400],
  ["M9", 12.760, 13.400],
  ["M9", 12.760, 17.400],
  ["M9", 25.560, 101.400],
  ["M9", 25.560, 105.400],
  ["M9", 25.560, 109.400],
  ["M9", 25.560, 113.400],
  ["M9", 19.160, 101.400],
  ["M9", 19.160, 105.400],
  ["M9", 19.160, 109.400],
  ["M9", 19.160, 113.400],
  ["M9", 12.760, 101.400],
  ["M9", 12.760, 105.400],
  ["M9", 12.760, 109.400],
  ["M9", 12.760, 113.400],
  ["M9", 76.760, 5.400],
  ["M9", 76.760, 9.400],
  ["M9", 76.760, 13.400],
  ["M9", 76.760, 17.400],
  ["M9", 70.360, 5.400],
  ["M9", 70.360, 9.400],
  ["M9", 70.360, 13.400],
  ["M9", 70.360, 17.400],
  ["M9", 63.960, 5.400],
  ["M9", 63.960, 9.400],
  ["M9", 63.960, 13.400],
  ["M9", 63.960, 17.400],
  ["M9", 76.760, 51.400],
  ["M9", 76.760, 55.400],
  ["M9", 76.760, 59.400],
  ["M9", 76.760, 63.400],
  ["M9", 76.760, 67.400],
  ["M9", 70.360, 51.400],
  ["M9", 70.360, 55.400],
  ["M9", 70.360, 59.400],
  ["M9", 70.360, 63.400],
  ["M9", 70.360, 67.400],
  ["M9", 63.960, 51.400],
  ["M9", 63.960, 55.400],
  ["M9", 63.960, 59.400],
  ["M9", 63.960, 63.400],
  ["M9", 63.960, 67.400],
  ["M9", 76.760, 101.400],
  ["M9", 76.760, 105.400],
  ["M9", 76.760, 109.400],
  ["M9", 76.760, 113.400],
  ["M9", 70.360, 101.400],
  ["M9", 70.360, 105.400],
  ["M9", 70.360, 109.400],
  ["M9", 70.360, 113.400],
  ["M9", 63.960, 101.400],
  ["M9", 63.960, 105.400],
  ["M9", 63.960, 109.400],
  ["M9", 63.960, 113.400],
  ["M9", 127.960, 5.400],
  ["M9", 127.960, 9.400],
  ["M9", 127.960, 13.400],
  ["M9", 127.960, 17.400],
  ["M9", 121.560, 5.400],
  ["M9", 121.560, 9.400],
  ["M9", 121.560, 13.400],
  ["M9", 121.560, 17.400],
  ["M9", 115.160, 5.400],
  ["M9", 115.160, 9.400],
  ["M9", 115.160, 13.400],
  ["M9", 115.160, 17.400],
  ["M9", 127.960, 51.400],
  ["M9", 127.960, 55.400],
  ["M9", 127.960, 59.400],
  ["M9", 127.960, 63.400],
  ["M9", 127.960, 67.400],
  ["M9", 121.560, 51.400],
  ["M9", 121.560, 55.400],
  ["M9", 121.560, 59.400],
  ["M9", 121.560, 63.400],
  ["M9", 121.560, 67.400],
  ["M9", 115.160, 51.400],
  ["M9", 115.160, 55.400],
  ["M9", 115.160, 59.400],
  ["M9", 115.160, 63.400],
  ["M9", 115.160, 67.400],
  ["M9", 127.960, 101.400],
  ["M9", 127.960, 105.400],
  ["M9", 127.960, 109.400],
  ["M9", 127.960, 113.400],
  ["M9", 121.560, 101.400],
  ["M9", 121.560, 105.400],
  ["M9", 121.560, 109.400],
  ["M9", 121.560, 113.400],
  ["M9", 115.160, 101.400],
  ["M9", 115.160, 105.400],
  ["M9", 115.160, 109.400],
  ["M9", 115.160, 113.400],
]
sources.VSS = [
  ["M9", 54.360, 51.400],
  ["M9", 54.360, 55.400],
  ["M9", 54.360, 59.400],
  ["M9", 54.360, 63.400],
  ["M9", 54.360, 67.400],
  ["M9", 47.960, 51.400],
  ["M9", 47.960, 55.400],
  ["M9", 47.960, 59.400],
  ["M9", 47.960, 63.400],
  ["M9", 47.960, 67.400],
  ["M9", 47.960, 26.400],
  ["M9", 47.960, 30.400],
  ["M9", 47.960, 34.400],
  ["M9", 47.960, 38.400],
  ["M9", 47.960, 42.400],
  ["M9", 41.560, 26.400],
  ["M9", 41.560, 30.400],
  ["M9", 41.560, 34.400],
  ["M9", 41.560, 38.400],
  ["M9", 41.560, 42.400],
  ["M9", 47.960, 76.400],
  ["M9", 47.960, 80.400],
  ["M9", 47.960, 84.400],
  ["M9", 47.960, 88.400],
  ["M9", 47.960, 92.400],
  ["M9", 41.560, 76.400],
  ["M9", 41.560, 80.400],
  ["M9", 41.560, 84.400],
  ["M9", 41.560, 88.400],
  ["M9", 41.560, 92.400],
  ["M9", 99.160, 26.400],
  ["M9", 99.160, 30.400],
  ["M9", 99.160, 34.400],
  ["M9", 99.160, 38.400],
  ["M9", 99.160, 42.400],
  ["M9", 92.760, 26.400],
  ["M9", 92.760, 30.400],
  ["M9", 92.760, 34.400],
  ["M9", 92.760, 38.400],
  ["M9", 92.760, 42.400],
  ["M9", 99.160, 76.400],
  ["M9", 99.160, 80.400],
  ["M9", 99.160, 84.400],
  ["M9", 99.160, 88.400],
  ["M9", 99.160, 92.400],
  ["M9", 92.760, 76.400],
  ["M9", 92.760, 80.400],
  ["M9", 92.760, 84.400],
  ["M9", 92.760, 88.400],
  ["M9", 92.760, 92.400],
]
