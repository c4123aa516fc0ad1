# ============================================================================
# power_sources_b16.toml: IR-drop feed points, generated
# ============================================================================
# Written by scripts/power_sources.tcl from the grid of floorplan.def; not edited by hand.

[power]
sources.VDD = [
    ["M7", 242.464, 5.000],
    ["M7", 242.464, 25.000],
    ["M7", 242.464, 45.000],
    ["M7", 242.464, 65.000],
    ["M7", 242.464, 85.000],
    ["M7", 242.464, 105.000],
    ["M7", 242.464, 125.000],
    ["M7", 242.464, 145.000],
    ["M7", 231.664, 5.000],
    ["M7", 231.664, 25.000],
    ["M7", 231.664, 45.000],
    ["M7", 231.664, 65.000],
    ["M7", 231.664, 85.000],
    ["M7", 231.664, 105.000],
    ["M7", 231.664, 125.000],
    ["M7", 231.664, 145.000],
    ["M7", 220.864, 5.000],
    ["M7", 220.864, 25.000],
    ["M7", 220.864, 45.000],
    ["M7", 220.864, 65.000],
    ["M7", 220.864, 85.000],
    ["M7", 220.864, 105.000],
    ["M7", 220.864, 125.000],
    ["M7", 220.864, 145.000],
    ["M7", 210.064, 5.000],
    ["M7", 210.064, 25.000],
    ["M7", 210.064, 45.000],
    ["M7", 210.064, 65.000],
    ["M7", 210.064, 85.000],
    ["M7", 210.064, 105.000],
    ["M7", 210.064, 125.000],
    ["M7", 210.064, 145.000],
    ["M7", 199.264, 5.000],
    ["M7", 199.264, 25.000],
    ["M7", 199.264, 45.000],
    ["M7", 199.264, 65.000],
    ["M7", 199.264, 85.000],
    ["M7", 199.264, 105.000],
    ["M7", 199.264, 125.000],
    ["M7", 199.264, 145.000],
    ["M7", 188.464, 5.000],
    ["M7", 188.464, 25.000],
    ["M7", 188.464, 45.000],
    ["M7", 188.464, 65.000],
    ["M7", 188.464, 85.000],
    ["M7", 188.464, 105.000],
    ["M7", 188.464, 125.000],
    ["M7", 188.464, 145.000],
    ["M7", 177.664, 5.000],
    ["M7", 177.664, 25.000],
    ["M7", 177.664, 45.000],
    ["M7", 177.664, 65.000],
    ["M7", 177.664, 85.000],
    ["M7", 177.664, 105.000],
    ["M7", 177.664, 125.000],
    ["M7", 177.664, 145.000],
    ["M7", 166.864, 5.000],
    ["M7", 166.864, 25.000],
    ["M7", 166.864, 45.000],
    ["M7", 166.864, 65.000],
    ["M7", 166.864, 85.000],
    ["M7", 166.864, 105.000],
    ["M7", 166.864, 125.000],
    ["M7", 166.864, 145.000],
    ["M7", 156.064, 5.000],
    ["M7", 156.064, 25.000],
    ["M7", 156.064, 45.000],
    ["M7", 156.064, 65.000],
    ["M7", 156.064, 85.000],
    ["M7", 156.064, 105.000],
    ["M7", 156.064, 125.000],
    ["M7", 156.064, 145.000],
    ["M7", 145.264, 5.000],
    ["M7", 145.264, 25.000],
    ["M7", 145.264, 45.000],
    ["M7", 145.264, 65.000],
    ["M7", 145.264, 85.000],
    ["M7", 145.264, 105.000],
    ["M7", 145.264, 125.000],
    ["M7", 145.264, 145.000],
    ["M7", 134.464, 5.000],
    ["M7", 134.464, 25.000],
    ["M7", 134.464, 45.000],
    ["M7", 134.464, 65.000],
    ["M7", 134.464, 85.000],
    ["M7", 134.464, 105.000],
    ["M7", 134.464, 125.000],
    ["M7", 134.464, 145.000],
    ["M7", 123.664, 5.000],
    ["M7", 123.664, 25.000],
    ["M7", 123.664, 45.000],
    ["M7", 123.664, 65.000],
    ["M7", 123.664, 85.000],
    ["M7", 123.664, 105.000],
    ["M7", 123.664, 125.000],
    ["M7", 123.664, 145.000],
    ["M7", 112.864, 5.000],
    ["M7", 112.864, 25.000],
    ["M7", 112.864, 45.000],
    ["M7", 112.864, 65.000],
    ["M7", 112.864, 85.000],
    ["M7", 112.864, 105.000],
    ["M7", 112.864, 125.000],
    ["M7", 112.864, 145.000],
    ["M7", 102.064, 5.000],
    ["M7", 102.064, 25.000],
    ["M7", 102.064, 45.000],
    ["M7", 102.064, 65.000],
    ["M7", 102.064, 85.000],
    ["M7", 102.064, 105.000],
    ["M7", 102.064, 125.000],
    ["M7", 102.064, 145.000],
    ["M7", 91.264, 5.000],
    ["M7", 91.264, 25.000],
    ["M7", 91.264, 45.000],
    ["M7", 91.264, 65.000],
    ["M7", 91.264, 85.000],
    ["M7", 91.264, 105.000],
    ["M7", 91.264, 125.000],
    ["M7", 91.264, 145.000],
    ["M7", 80.464, 5.000],
    ["M7", 80.464, 25.000],
    ["M7", 80.464, 45.000],
    ["M7", 80.464, 65.000],
    ["M7", 80.464, 85.000],
    ["M7", 80.464, 105.000],
    ["M7", 80.464, 125.000],
    ["M7", 80.464, 145.000],
    ["M7", 69.664, 5.000],
    ["M7", 69.664, 25.000],
    ["M7", 69.664, 45.000],
    ["M7", 69.664, 65.000],
    ["M7", 69.664, 85.000],
    ["M7", 69.664, 105.000],
    ["M7", 69.664, 125.000],
    ["M7", 69.664, 145.000],
    ["M7", 58.864, 5.000],
    ["M7", 58.864, 25.000],
    ["M7", 58.864, 45.000],
    ["M7", 58.864, 65.000],
    ["M7", 58.864, 85.000],
    ["M7", 58.864, 105.000],
    ["M7", 58.864, 125.000],
    ["M7", 58.864, 145.000],
    ["M7", 48.064, 5.000],
    ["M7", 48.064, 25.000],
    ["M7", 48.064, 45.000],
    ["M7", 48.064, 65.000],
    ["M7", 48.064, 85.000],
    ["M7", 48.064, 105.000],
    ["M7", 48.064, 125.000],
    ["M7", 48.064, 145.000],
    ["M7", 37.264, 5.000],
    ["M7", 37.264, 25.000],
    ["M7", 37.264, 45.000],
    ["M7", 37.264, 65.000],
    ["M7", 37.264, 85.000],
    ["M7", 37.264, 105.000],
    ["M7", 37.264, 125.000],
    ["M7", 37.264, 145.000],
    ["M7", 26.464, 5.000],
    ["M7", 26.464, 25.000],
    ["M7", 26.464, 45.000],
    ["M7", 26.464, 65.000],
    ["M7", 26.464, 85.000],
    ["M7", 26.464, 105.000],
    ["M7", 26.464, 125.000],
    ["M7", 26.464, 145.000],
    ["M7", 15.664, 5.000],
    ["M7", 15.664, 25.000],
    ["M7", 15.664, 45.000],
    ["M7", 15.664, 65.000],
    ["M7", 15.664, 85.000],
    ["M7", 15.664, 105.000],
    ["M7", 15.664, 125.000],
    ["M7", 15.664, 145.000],
    ["M7", 4.864, 5.000],
    ["M7", 4.864, 25.000],
    ["M7", 4.864, 45.000],
    ["M7", 4.864, 65.000],
    ["M7", 4.864, 85.000],
    ["M7", 4.864, 105.000],
    ["M7", 4.864, 125.000],
    ["M7", 4.864, 145.000],
]
sources.VSS = [
    ["M7", 241.760, 15.000],
    ["M7", 241.760, 35.000],
    ["M7", 241.760, 55.000],
    ["M7", 241.760, 75.000],
    ["M7", 241.760, 95.000],
    ["M7", 241.760, 115.000],
    ["M7", 241.760, 135.000],
    ["M7", 241.760, 155.000],
    ["M7", 230.960, 15.000],
    ["M7", 230.960, 35.000],
    ["M7", 230.960, 55.000],
    ["M7", 230.960, 75.000],
    ["M7", 230.960, 95.000],
    ["M7", 230.960, 115.000],
    ["M7", 230.960, 135.000],
    ["M7", 230.960, 155.000],
    ["M7", 220.160, 15.000],
    ["M7", 220.160, 35.000],
    ["M7", 220.160, 55.000],
    ["M7", 220.160, 75.000],
    ["M7", 220.160, 95.000],
    ["M7", 220.160, 115.000],
    ["M7", 220.160, 135.000],
    ["M7", 220.160, 155.000],
    ["M7", 209.360, 15.000],
    ["M7", 209.360, 35.000],
    ["M7", 209.360, 55.000],
    ["M7", 209.360, 75.000],
    ["M7", 209.360, 95.000],
    ["M7", 209.360, 115.000],
    ["M7", 209.360, 135.000],
    ["M7", 209.360, 155.000],
    ["M7", 198.560, 15.000],
    ["M7", 198.560, 35.000],
    ["M7", 198.560, 55.000],
    ["M7", 198.560, 75.000],
    ["M7", 198.560, 95.000],
    ["M7", 198.560, 115.000],
    ["M7", 198.560, 135.000],
    ["M7", 198.560, 155.000],
    ["M7", 187.760, 15.000],
    ["M7", 187.760, 35.000],
    ["M7", 187.760, 55.000],
    ["M7", 187.760, 75.000],
    ["M7", 187.760, 95.000],
    ["M7", 187.760, 115.000],
    ["M7", 187.760, 135.000],
    ["M7", 187.760, 155.000],
    ["M7", 176.960, 15.000],
    ["M7", 176.960, 35.000],
    ["M7", 176.960, 55.000],
    ["M7", 176.960, 75.000],
    ["M7", 176.960, 95.000],
    ["M7", 176.960, 115.000],
    ["M7", 176.960, 135.000],
    ["M7", 176.960, 155.000],
    ["M7", 166.160, 15.000],
    ["M7", 166.160, 35.000],
    ["M7", 166.160, 55.000],
    ["M7", 166.160, 75.000],
    ["M7", 166.160, 95.000],
    ["M7", 166.160, 115.000],
    ["M7", 166.160, 135.000],
    ["M7", 166.160, 155.000],
    ["M7", 155.360, 15.000],
    ["M7", 155.360, 35.000],
    ["M7", 155.360, 55.000],
    ["M7", 155.360, 75.000],
    ["M7", 155.360, 95.000],
    ["M7", 155.360, 115.000],
    ["M7", 155.360, 135.000],
    ["M7", 155.360, 155.000],
    ["M7", 144.560, 15.000],
    ["M7", 144.560, 35.000],
    ["M7", 144.560, 55.000],
    ["M7", 144.560, 75.000],
    ["M7", 144.560, 95.000],
    ["M7", 144.560, 115.000],
    ["M7", 144.560, 135.000],
    ["M7", 144.560, 155.000],
    ["M7", 133.760, 15.000],
    ["M7", 133.760, 35.000],
    ["M7", 133.760, 55.000],
    ["M7", 133.760, 75.000],
    ["M7", 133.760, 95.000],
    ["M7", 133.760, 115.000],
    ["M7", 133.760, 135.000],
    ["M7", 133.760, 155.000],
    ["M7", 122.960, 15.000],
    ["M7", 122.960, 35.000],
    ["M7", 122.960, 55.000],
    ["M7", 122.960, 75.000],
    ["M7", 122.960, 95.000],
    ["M7", 122.960, 115.000],
    ["M7", 122.960, 135.000],
    ["M7", 122.960, 155.000],
    ["M7", 112.160, 15.000],
    ["M7", 112.160, 35.000],
    ["M7", 112.160, 55.000],
    ["M7", 112.160, 75.000],
    ["M7", 112.160, 95.000],
    ["M7", 112.160, 115.000],
    ["M7", 112.160, 135.000],
    ["M7", 112.160, 155.000],
    ["M7", 101.360, 15.000],
    ["M7", 101.360, 35.000],
    ["M7", 101.360, 55.000],
    ["M7", 101.360, 75.000],
    ["M7", 101.360, 95.000],
    ["M7", 101.360, 115.000],
    ["M7", 101.360, 135.000],
    ["M7", 101.360, 155.000],
    ["M7", 90.560, 15.000],
    ["M7", 90.560, 35.000],
    ["M7", 90.560, 55.000],
    ["M7", 90.560, 75.000],
    ["M7", 90.560, 95.000],
    ["M7", 90.560, 115.000],
    ["M7", 90.560, 135.000],
    ["M7", 90.560, 155.000],
    ["M7", 79.760, 15.000],
    ["M7", 79.760, 35.000],
    ["M7", 79.760, 55.000],
    ["M7", 79.760, 75.000],
    ["M7", 79.760, 95.000],
    ["M7", 79.760, 115.000],
    ["M7", 79.760, 135.000],
    ["M7", 79.760, 155.000],
    ["M7", 68.960, 15.000],
    ["M7", 68.960, 35.000],
    ["M7", 68.960, 55.000],
    ["M7", 68.960, 75.000],
    ["M7", 68.960, 95.000],
    ["M7", 68.960, 115.000],
    ["M7", 68.960, 135.000],
    ["M7", 68.960, 155.000],
    ["M7", 58.160, 15.000],
    ["M7", 58.160, 35.000],
    ["M7", 58.160, 55.000],
    ["M7", 58.160, 75.000],
    ["M7", 58.160, 95.000],
    ["M7", 58.160, 115.000],
    ["M7", 58.160, 135.000],
    ["M7", 58.160, 155.000],
    ["M7", 47.360, 15.000],
    ["M7", 47.360, 35.000],
    ["M7", 47.360, 55.000],
    ["M7", 47.360, 75.000],
    ["M7", 47.360, 95.000],
    ["M7", 47.360, 115.000],
    ["M7", 47.360, 135.000],
    ["M7", 47.360, 155.000],
    ["M7", 36.560, 15.000],
    ["M7", 36.560, 35.000],
    ["M7", 36.560, 55.000],
    ["M7", 36.560, 75.000],
    ["M7", 36.560, 95.000],
    ["M7", 36.560, 115.000],
    ["M7", 36.560, 135.000],
    ["M7", 36.560, 155.000],
    ["M7", 25.760, 15.000],
    ["M7", 25.760, 35.000],
    ["M7", 25.760, 55.000],
    ["M7", 25.760, 75.000],
    ["M7", 25.760, 95.000],
    ["M7", 25.760, 115.000],
    ["M7", 25.760, 135.000],
    ["M7", 25.760, 155.000],
    ["M7", 14.960, 15.000],
    ["M7", 14.960, 35.000],
    ["M7", 14.960, 55.000],
    ["M7", 14.960, 75.000],
    ["M7", 14.960, 95.000],
    ["M7", 14.960, 115.000],
    ["M7", 14.960, 135.000],
    ["M7", 14.960, 155.000],
    ["M7", 4.160, 15.000],
    ["M7", 4.160, 35.000],
    ["M7", 4.160, 55.000],
    ["M7", 4.160, 75.000],
    ["M7", 4.160, 95.000],
    ["M7", 4.160, 115.000],
    ["M7", 4.160, 135.000],
    ["M7", 4.160, 155.000],
]
