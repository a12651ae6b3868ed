# Written by scripts/own/ir_feed_points.py from build/uist_tmc_compact/eco/uist_tmc.def; goes under [power] in signoff/uist_tmc_compact.toml
# Assumed: the SoC's M8 straps every 20 um per rail, VDD at y = 0 + 20k um and VSS at y = 10 + 20k um above the die's lower edge
[power]
sources.VDD = [
  ["M7", 4.992, 20.000],
  ["M7", 4.992, 40.000],
  ["M7", 4.992, 60.000],
  ["M7", 4.992, 80.000],
  ["M7", 15.792, 20.000],
  ["M7", 15.792, 40.000],
  ["M7", 15.792, 60.000],
  ["M7", 15.792, 80.000],
  ["M7", 26.592, 20.000],
  ["M7", 26.592, 40.000],
  ["M7", 26.592, 60.000],
  ["M7", 26.592, 80.000],
  ["M7", 37.392, 20.000],
  ["M7", 37.392, 40.000],
  ["M7", 37.392, 60.000],
  ["M7", 37.392, 80.000],
  ["M7", 48.192, 20.000],
  ["M7", 48.192, 40.000],
  ["M7", 48.192, 60.000],
  ["M7", 48.192, 80.000],
  ["M7", 58.992, 20.000],
  ["M7", 58.992, 40.000],
  ["M7", 58.992, 60.000],
  ["M7", 58.992, 80.000],
  ["M7", 69.792, 20.000],
  ["M7", 69.792, 40.000],
  ["M7", 69.792, 60.000],
  ["M7", 69.792, 80.000],
  ["M7", 80.592, 20.000],
  ["M7", 80.592, 40.000],
  ["M7", 80.592, 60.000],
  ["M7", 80.592, 80.000],
  ["M7", 91.392, 20.000],
  ["M7", 91.392, 40.000],
  ["M7", 91.392, 60.000],
  ["M7", 91.392, 80.000],
  ["M7", 102.192, 20.000],
  ["M7", 102.192, 40.000],
  ["M7", 102.192, 60.000],
  ["M7", 102.192, 80.000],
  ["M7", 112.992, 20.000],
  ["M7", 112.992, 40.000],
  ["M7", 112.992, 60.000],
  ["M7", 112.992, 80.000],
  ["M7", 123.792, 20.000],
  ["M7", 123.792, 40.000],
  ["M7", 123.792, 60.000],
  ["M7", 123.792, 80.000],
  ["M7", 134.592, 20.000],
  ["M7", 134.592, 40.000],
  ["M7", 134.592, 60.000],
  ["M7", 134.592, 80.000],
]
sources.VSS = [
  ["M7", 4.160, 10.000],
  ["M7", 4.160, 30.000],
  ["M7", 4.160, 50.000],
  ["M7", 4.160, 70.000],
  ["M7", 14.960, 10.000],
  ["M7", 14.960, 30.000],
  ["M7", 14.960, 50.000],
  ["M7", 14.960, 70.000],
  ["M7", 25.760, 10.000],
  ["M7", 25.760, 30.000],
  ["M7", 25.760, 50.000],
  ["M7", 25.760, 70.000],
  ["M7", 36.560, 10.000],
  ["M7", 36.560, 30.000],
  ["M7", 36.560, 50.000],
  ["M7", 36.560, 70.000],
  ["M7", 47.360, 10.000],
  ["M7", 47.360, 30.000],
  ["M7", 47.360, 50.000],
  ["M7", 47.360, 70.000],
  ["M7", 58.160, 10.000],
  ["M7", 58.160, 30.000],
  ["M7", 58.160, 50.000],
  ["M7", 58.160, 70.000],
  ["M7", 68.960, 10.000],
  ["M7", 68.960, 30.000],
  ["M7", 68.960, 50.000],
  ["M7", 68.960, 70.000],
  ["M7", 79.760, 10.000],
  ["M7", 79.760, 30.000],
  ["M7", 79.760, 50.000],
  ["M7", 79.760, 70.000],
  ["M7", 90.560, 10.000],
  ["M7", 90.560, 30.000],
  ["M7", 90.560, 50.000],
  ["M7", 90.560, 70.000],
  ["M7", 101.360, 10.000],
  ["M7", 101.360, 30.000],
  ["M7", 101.360, 50.000],
  ["M7", 101.360, 70.000],
  ["M7", 112.160, 10.000],
  ["M7", 112.160, 30.000],
  ["M7", 112.160, 50.000],
  ["M7", 112.160, 70.000],
  ["M7", 122.960, 10.000],
  ["M7", 122.960, 30.000],
  ["M7", 122.960, 50.000],
  ["M7", 122.960, 70.000],
  ["M7", 133.760, 10.000],
  ["M7", 133.760, 30.000],
  ["M7", 133.760, 50.000],
  ["M7", 133.760, 70.000],
]
