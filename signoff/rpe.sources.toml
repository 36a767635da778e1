# ----------------------------------------------------------------------------
# rpe.sources.toml: IR-drop feed points, made by scripts/ir_sources.py
# ----------------------------------------------------------------------------

[power]
sources.VDD = [
  ["M7", 6.288, 20.0],
  ["M7", 6.288, 60.0],
  ["M7", 6.288, 100.0],
  ["M7", 6.288, 140.0],
  ["M7", 11.792, 20.0],
  ["M7", 11.792, 60.0],
  ["M7", 11.792, 100.0],
  ["M7", 11.792, 140.0],
  ["M7", 17.296, 20.0],
  ["M7", 17.296, 60.0],
  ["M7", 17.296, 100.0],
  ["M7", 17.296, 140.0],
  ["M7", 22.800, 20.0],
  ["M7", 22.800, 60.0],
  ["M7", 22.800, 100.0],
  ["M7", 22.800, 140.0],
  ["M7", 28.304, 20.0],
  ["M7", 28.304, 60.0],
  ["M7", 28.304, 100.0],
  ["M7", 28.304, 140.0],
  ["M7", 33.808, 20.0],
  ["M7", 33.808, 60.0],
  ["M7", 33.808, 100.0],
  ["M7", 33.808, 140.0],
  ["M7", 39.312, 20.0],
  ["M7", 39.312, 60.0],
  ["M7", 39.312, 100.0],
  ["M7", 39.312, 140.0],
  ["M7", 44.816, 20.0],
  ["M7", 44.816, 60.0],
  ["M7", 44.816, 100.0],
  ["M7", 44.816, 140.0],
  ["M7", 50.320, 20.0],
  ["M7", 50.320, 60.0],
  ["M7", 50.320, 100.0],
  ["M7", 50.320, 140.0],
  ["M7", 55.824, 20.0],
  ["M7", 55.824, 60.0],
  ["M7", 55.824, 100.0],
  ["M7", 55.824, 140.0],
  ["M7", 61.328, 20.0],
  ["M7", 61.328, 60.0],
  ["M7", 61.328, 100.0],
  ["M7", 61.328, 140.0],
  ["M7", 66.832, 20.0],
  ["M7", 66.832, 60.0],
  ["M7", 66.832, 100.0],
  ["M7", 66.832, 140.0],
  ["M7", 72.336, 20.0],
  ["M7", 72.336, 60.0],
  ["M7", 72.336, 100.0],
  ["M7", 72.336, 140.0],
  ["M7", 77.840, 20.0],
  ["M7", 77.840, 60.0],
  ["M7", 77.840, 100.0],
  ["M7", 77.840, 140.0],
  ["M7", 83.344, 20.0],
  ["M7", 83.344, 60.0],
  ["M7", 83.344, 100.0],
  ["M7", 83.344, 140.0],
  ["M7", 88.848, 20.0],
  ["M7", 88.848, 60.0],
  ["M7", 88.848, 100.0],
  ["M7", 88.848, 140.0],
  ["M7", 94.352, 20.0],
  ["M7", 94.352, 60.0],
  ["M7", 94.352, 100.0],
  ["M7", 94.352, 140.0],
  ["M7", 99.856, 20.0],
  ["M7", 99.856, 60.0],
  ["M7", 99.856, 100.0],
  ["M7", 99.856, 140.0],
  ["M7", 105.360, 20.0],
  ["M7", 105.360, 60.0],
  ["M7", 105.360, 100.0],
  ["M7", 105.360, 140.0],
  ["M7", 110.864, 20.0],
  ["M7", 110.864, 60.0],
  ["M7", 110.864, 100.0],
  ["M7", 110.864, 140.0],
  ["M7", 116.368, 20.0],
  ["M7", 116.368, 60.0],
  ["M7", 116.368, 100.0],
  ["M7", 116.368, 140.0],
  ["M7", 121.872, 20.0],
  ["M7", 121.872, 60.0],
  ["M7", 121.872, 100.0],
  ["M7", 121.872, 140.0],
  ["M7", 127.376, 20.0],
  ["M7", 127.376, 60.0],
  ["M7", 127.376, 100.0],
  ["M7", 127.376, 140.0],
  ["M7", 132.880, 20.0],
  ["M7", 132.880, 60.0],
  ["M7", 132.880, 100.0],
  ["M7", 132.880, 140.0],
  ["M7", 138.384, 20.0],
  ["M7", 138.384, 60.0],
  ["M7", 138.384, 100.0],
  ["M7", 138.384, 140.0],
  ["M7", 143.888, 20.0],
  ["M7", 143.888, 60.0],
  ["M7", 143.888, 100.0],
  ["M7", 143.888, 140.0],
  ["M7", 149.392, 20.0],
  ["M7", 149.392, 60.0],
  ["M7", 149.392, 100.0],
  ["M7", 149.392, 140.0],
  ["M7", 154.896, 20.0],
  ["M7", 154.896, 60.0],
  ["M7", 154.896, 100.0],
  ["M7", 154.896, 140.0],
  ["M7", 160.400, 20.0],
  ["M7", 160.400, 60.0],
  ["M7", 160.400, 100.0],
  ["M7", 160.400, 140.0],
  ["M7", 165.904, 20.0],
  ["M7", 165.904, 60.0],
  ["M7", 165.904, 100.0],
  ["M7", 165.904, 140.0],
  ["M7", 171.408, 20.0],
  ["M7", 171.408, 60.0],
  ["M7", 171.408, 100.0],
  ["M7", 171.408, 140.0],
  ["M7", 176.912, 20.0],
  ["M7", 176.912, 60.0],
  ["M7", 176.912, 100.0],
  ["M7", 176.912, 140.0],
  ["M7", 182.416, 20.0],
  ["M7", 182.416, 60.0],
  ["M7", 182.416, 100.0],
  ["M7", 182.416, 140.0],
  ["M7", 187.920, 20.0],
  ["M7", 187.920, 60.0],
  ["M7", 187.920, 100.0],
  ["M7", 187.920, 140.0],
  ["M7", 193.424, 20.0],
  ["M7", 193.424, 60.0],
  ["M7", 193.424, 100.0],
  ["M7", 193.424, 140.0],
  ["M7", 198.928, 20.0],
  ["M7", 198.928, 60.0],
  ["M7", 198.928, 100.0],
  ["M7", 198.928, 140.0],
  ["M7", 204.432, 20.0],
  ["M7", 204.432, 60.0],
  ["M7", 204.432, 100.0],
  ["M7", 204.432, 140.0],
  ["M7", 209.936, 20.0],
  ["M7", 209.936, 60.0],
  ["M7", 209.936, 100.0],
  ["M7", 209.936, 140.0],
  ["M7", 215.440, 20.0],
  ["M7", 215.440, 60.0],
  ["M7", 215.440, 100.0],
  ["M7", 215.440, 140.0],
  ["M7", 220.944, 20.0],
  ["M7", 220.944, 60.0],
  ["M7", 220.944, 100.0],
  ["M7", 220.944, 140.0],
  ["M7", 226.448, 20.0],
  ["M7", 226.448, 60.0],
  ["M7", 226.448, 100.0],
  ["M7", 226.448, 140.0],
  ["M7", 231.952, 20.0],
  ["M7", 231.952, 60.0],
  ["M7", 231.952, 100.0],
  ["M7", 231.952, 140.0],
  ["M7", 237.456, 20.0],
  ["M7", 237.456, 60.0],
  ["M7", 237.456, 100.0],
  ["M7", 237.456, 140.0],
  ["M7", 242.960, 20.0],
  ["M7", 242.960, 60.0],
  ["M7", 242.960, 100.0],
  ["M7", 242.960, 140.0],
  ["M7", 248.464, 20.0],
  ["M7", 248.464, 60.0],
  ["M7", 248.464, 100.0],
  ["M7", 248.464, 140.0],
  ["M7", 253.968, 20.0],
  ["M7", 253.968, 60.0],
  ["M7", 253.968, 100.0],
  ["M7", 253.968, 140.0],
  ["M7", 259.472, 20.0],
  ["M7", 259.472, 60.0],
  ["M7", 259.472, 100.0],
  ["M7", 259.472, 140.0],
  ["M7", 264.976, 20.0],
  ["M7", 264.976, 60.0],
  ["M7", 264.976, 100.0],
  ["M7", 264.976, 140.0],
  ["M7", 270.480, 20.0],
  ["M7", 270.480, 60.0],
  ["M7", 270.480, 100.0],
  ["M7", 270.480, 140.0],
  ["M7", 275.984, 20.0],
  ["M7", 275.984, 60.0],
  ["M7", 275.984, 100.0],
  ["M7", 275.984, 140.0],
  ["M7", 281.488, 20.0],
  ["M7", 281.488, 60.0],
  ["M7", 281.488, 100.0],
  ["M7", 281.488, 140.0],
  ["M7", 286.992, 20.0],
  ["M7", 286.992, 60.0],
  ["M7", 286.992, 100.0],
  ["M7", 286.992, 140.0],
  ["M7", 292.496, 20.0],
  ["M7", 292.496, 60.0],
  ["M7", 292.496, 100.0],
  ["M7", 292.496, 140.0],
  ["M7", 298.000, 20.0],
  ["M7", 298.000, 60.0],
  ["M7", 298.000, 100.0],
  ["M7", 298.000, 140.0],
  ["M7", 303.504, 20.0],
  ["M7", 303.504, 60.0],
  ["M7", 303.504, 100.0],
  ["M7", 303.504, 140.0],
  ["M7", 309.008, 20.0],
  ["M7", 309.008, 60.0],
  ["M7", 309.008, 100.0],
  ["M7", 309.008, 140.0],
  ["M7", 314.512, 20.0],
  ["M7", 314.512, 60.0],
  ["M7", 314.512, 100.0],
  ["M7", 314.512, 140.0],
  ["M7", 320.016, 20.0],
  ["M7", 320.016, 60.0],
  ["M7", 320.016, 100.0],
  ["M7", 320.016, 140.0],
  ["M7", 325.520, 20.0],
  ["M7", 325.520, 60.0],
  ["M7", 325.520, 100.0],
  ["M7", 325.520, 140.0],
  ["M7", 331.024, 20.0],
  ["M7", 331.024, 60.0],
  ["M7", 331.024, 100.0],
  ["M7", 331.024, 140.0],
  ["M7", 336.528, 20.0],
  ["M7", 336.528, 60.0],
  ["M7", 336.528, 100.0],
  ["M7", 336.528, 140.0],
  ["M7", 342.032, 20.0],
  ["M7", 342.032, 60.0],
  ["M7", 342.032, 100.0],
  ["M7", 342.032, 140.0],
  ["M7", 347.536, 20.0],
  ["M7", 347.536, 60.0],
  ["M7", 347.536, 100.0],
  ["M7", 347.536, 140.0],
  ["M7", 353.040, 20.0],
  ["M7", 353.040, 60.0],
  ["M7", 353.040, 100.0],
  ["M7", 353.040, 140.0],
  ["M7", 358.544, 20.0],
  ["M7", 358.544, 60.0],
  ["M7", 358.544, 100.0],
  ["M7", 358.544, 140.0],
  ["M7", 364.048, 20.0],
  ["M7", 364.048, 60.0],
  ["M7", 364.048, 100.0],
  ["M7", 364.048, 140.0],
  ["M7", 369.552, 20.0],
  ["M7", 369.552, 60.0],
  ["M7", 369.552, 100.0],
  ["M7", 369.552, 140.0],
  ["M7", 375.056, 20.0],
  ["M7", 375.056, 60.0],
  ["M7", 375.056, 100.0],
  ["M7", 375.056, 140.0],
  ["M7", 380.560, 20.0],
  ["M7", 380.560, 60.0],
  ["M7", 380.560, 100.0],
  ["M7", 380.560, 140.0],
  ["M7", 386.064, 20.0],
  ["M7", 386.064, 60.0],
  ["M7", 386.064, 100.0],
  ["M7", 386.064, 140.0],
  ["M7", 391.568, 20.0],
  ["M7", 391.568, 60.0],
  ["M7", 391.568, 100.0],
  ["M7", 391.568, 140.0],
  ["M7", 397.072, 20.0],
  ["M7", 397.072, 60.0],
  ["M7", 397.072, 100.0],
  ["M7", 397.072, 140.0],
  ["M7", 402.576, 20.0],
  ["M7", 402.576, 60.0],
  ["M7", 402.576, 100.0],
  ["M7", 402.576, 140.0],
  ["M7", 408.080, 20.0],
  ["M7", 408.080, 60.0],
  ["M7", 408.080, 100.0],
  ["M7", 408.080, 140.0],
  ["M7", 413.584, 20.0],
  ["M7", 413.584, 60.0],
  ["M7", 413.584, 100.0],
  ["M7", 413.584, 140.0],
  ["M7", 419.088, 20.0],
  ["M7", 419.088, 60.0],
  ["M7", 419.088, 100.0],
  ["M7", 419.088, 140.0],
  ["M7", 424.592, 20.0],
  ["M7", 424.592, 60.0],
  ["M7", 424.592, 100.0],
  ["M7", 424.592, 140.0],
  ["M7", 430.096, 20.0],
  ["M7", 430.096, 60.0],
  ["M7", 430.096, 100.0],
  ["M7", 430.096, 140.0],
  ["M7", 435.600, 20.0],
  ["M7", 435.600, 60.0],
  ["M7", 435.600, 100.0],
  ["M7", 435.600, 140.0],
]
sources.VSS = [
  ["M7", 3.536, 40.0],
  ["M7", 3.536, 80.0],
  ["M7", 3.536, 120.0],
  ["M7", 3.536, 160.0],
  ["M7", 9.040, 40.0],
  ["M7", 9.040, 80.0],
  ["M7", 9.040, 120.0],
  ["M7", 9.040, 160.0],
  ["M7", 14.544, 40.0],
  ["M7", 14.544, 80.0],
  ["M7", 14.544, 120.0],
  ["M7", 14.544, 160.0],
  ["M7", 20.048, 40.0],
  ["M7", 20.048, 80.0],
  ["M7", 20.048, 120.0],
  ["M7", 20.048, 160.0],
  ["M7", 25.552, 40.0],
  ["M7", 25.552, 80.0],
  ["M7", 25.552, 120.0],
  ["M7", 25.552, 160.0],
  ["M7", 31.056, 40.0],
  ["M7", 31.056, 80.0],
  ["M7", 31.056, 120.0],
  ["M7", 31.056, 160.0],
  ["M7", 36.560, 40.0],
  ["M7", 36.560, 80.0],
  ["M7", 36.560, 120.0],
  ["M7", 36.560, 160.0],
  ["M7", 42.064, 40.0],
  ["M7", 42.064, 80.0],
  ["M7", 42.064, 120.0],
  ["M7", 42.064, 160.0],
  ["M7", 47.568, 40.0],
  ["M7", 47.568, 80.0],
  ["M7", 47.568, 120.0],
  ["M7", 47.568, 160.0],
  ["M7", 53.072, 40.0],
  ["M7", 53.072, 80.0],
  ["M7", 53.072, 120.0],
  ["M7", 53.072, 160.0],
  ["M7", 58.576, 40.0],
  ["M7", 58.576, 80.0],
  ["M7", 58.576, 120.0],
  ["M7", 58.576, 160.0],
  ["M7", 64.080, 40.0],
  ["M7", 64.080, 80.0],
  ["M7", 64.080, 120.0],
  ["M7", 64.080, 160.0],
  ["M7", 69.584, 40.0],
  ["M7", 69.584, 80.0],
  ["M7", 69.584, 120.0],
  ["M7", 69.584, 160.0],
  ["M7", 75.088, 40.0],
  ["M7", 75.088, 80.0],
  ["M7", 75.088, 120.0],
  ["M7", 75.088, 160.0],
  ["M7", 80.592, 40.0],
  ["M7", 80.592, 80.0],
  ["M7", 80.592, 120.0],
  ["M7", 80.592, 160.0],
  ["M7", 86.096, 40.0],
  ["M7", 86.096, 80.0],
  ["M7", 86.096, 120.0],
  ["M7", 86.096, 160.0],
  ["M7", 91.600, 40.0],
  ["M7", 91.600, 80.0],
  ["M7", 91.600, 120.0],
  ["M7", 91.600, 160.0],
  ["M7", 97.104, 40.0],
  ["M7", 97.104, 80.0],
  ["M7", 97.104, 120.0],
  ["M7", 97.104, 160.0],
  ["M7", 102.608, 40.0],
  ["M7", 102.608, 80.0],
  ["M7", 102.608, 120.0],
  ["M7", 102.608, 160.0],
  ["M7", 108.112, 40.0],
  ["M7", 108.112, 80.0],
  ["M7", 108.112, 120.0],
  ["M7", 108.112, 160.0],
  ["M7", 113.616, 40.0],
  ["M7", 113.616, 80.0],
  ["M7", 113.616, 120.0],
  ["M7", 113.616, 160.0],
  ["M7", 119.120, 40.0],
  ["M7", 119.120, 80.0],
  ["M7", 119.120, 120.0],
  ["M7", 119.120, 160.0],
  ["M7", 124.624, 40.0],
  ["M7", 124.624, 80.0],
  ["M7", 124.624, 120.0],
  ["M7", 124.624, 160.0],
  ["M7", 130.128, 40.0],
  ["M7", 130.128, 80.0],
  ["M7", 130.128, 120.0],
  ["M7", 130.128, 160.0],
  ["M7", 135.632, 40.0],
  ["M7", 135.632, 80.0],
  ["M7", 135.632, 120.0],
  ["M7", 135.632, 160.0],
  ["M7", 141.136, 40.0],
  ["M7", 141.136, 80.0],
  ["M7", 141.136, 120.0],
  ["M7", 141.136, 160.0],
  ["M7", 146.640, 40.0],
  ["M7", 146.640, 80.0],
  ["M7", 146.640, 120.0],
  ["M7", 146.640, 160.0],
  ["M7", 152.144, 40.0],
  ["M7", 152.144, 80.0],
  ["M7", 152.144, 120.0],
  ["M7", 152.144, 160.0],
  ["M7", 157.648, 40.0],
  ["M7", 157.648, 80.0],
  ["M7", 157.648, 120.0],
  ["M7", 157.648, 160.0],
  ["M7", 163.152, 40.0],
  ["M7", 163.152, 80.0],
  ["M7", 163.152, 120.0],
  ["M7", 163.152, 160.0],
  ["M7", 168.656, 40.0],
  ["M7", 168.656, 80.0],
  ["M7", 168.656, 120.0],
  ["M7", 168.656, 160.0],
  ["M7", 174.160, 40.0],
  ["M7", 174.160, 80.0],
  ["M7", 174.160, 120.0],
  ["M7", 174.160, 160.0],
  ["M7", 179.664, 40.0],
  ["M7", 179.664, 80.0],
  ["M7", 179.664, 120.0],
  ["M7", 179.664, 160.0],
  ["M7", 185.168, 40.0],
  ["M7", 185.168, 80.0],
  ["M7", 185.168, 120.0],
  ["M7", 185.168, 160.0],
  ["M7", 190.672, 40.0],
  ["M7", 190.672, 80.0],
  ["M7", 190.672, 120.0],
  ["M7", 190.672, 160.0],
  ["M7", 196.176, 40.0],
  ["M7", 196.176, 80.0],
  ["M7", 196.176, 120.0],
  ["M7", 196.176, 160.0],
  ["M7", 201.680, 40.0],
  ["M7", 201.680, 80.0],
  ["M7", 201.680, 120.0],
  ["M7", 201.680, 160.0],
  ["M7", 207.184, 40.0],
  ["M7", 207.184, 80.0],
  ["M7", 207.184, 120.0],
  ["M7", 207.184, 160.0],
  ["M7", 212.688, 40.0],
  ["M7", 212.688, 80.0],
  ["M7", 212.688, 120.0],
  ["M7", 212.688, 160.0],
  ["M7", 218.192, 40.0],
  ["M7", 218.192, 80.0],
  ["M7", 218.192, 120.0],
  ["M7", 218.192, 160.0],
  ["M7", 223.696, 40.0],
  ["M7", 223.696, 80.0],
  ["M7", 223.696, 120.0],
  ["M7", 223.696, 160.0],
  ["M7", 229.200, 40.0],
  ["M7", 229.200, 80.0],
  ["M7", 229.200, 120.0],
  ["M7", 229.200, 160.0],
  ["M7", 234.704, 40.0],
  ["M7", 234.704, 80.0],
  ["M7", 234.704, 120.0],
  ["M7", 234.704, 160.0],
  ["M7", 240.208, 40.0],
  ["M7", 240.208, 80.0],
  ["M7", 240.208, 120.0],
  ["M7", 240.208, 160.0],
  ["M7", 245.712, 40.0],
  ["M7", 245.712, 80.0],
  ["M7", 245.712, 120.0],
  ["M7", 245.712, 160.0],
  ["M7", 251.216, 40.0],
  ["M7", 251.216, 80.0],
  ["M7", 251.216, 120.0],
  ["M7", 251.216, 160.0],
  ["M7", 256.720, 40.0],
  ["M7", 256.720, 80.0],
  ["M7", 256.720, 120.0],
  ["M7", 256.720, 160.0],
  ["M7", 262.224, 40.0],
  ["M7", 262.224, 80.0],
  ["M7", 262.224, 120.0],
  ["M7", 262.224, 160.0],
  ["M7", 267.728, 40.0],
  ["M7", 267.728, 80.0],
  ["M7", 267.728, 120.0],
  ["M7", 267.728, 160.0],
  ["M7", 273.232, 40.0],
  ["M7", 273.232, 80.0],
  ["M7", 273.232, 120.0],
  ["M7", 273.232, 160.0],
  ["M7", 278.736, 40.0],
  ["M7", 278.736, 80.0],
  ["M7", 278.736, 120.0],
  ["M7", 278.736, 160.0],
  ["M7", 284.240, 40.0],
  ["M7", 284.240, 80.0],
  ["M7", 284.240, 120.0],
  ["M7", 284.240, 160.0],
  ["M7", 289.744, 40.0],
  ["M7", 289.744, 80.0],
  ["M7", 289.744, 120.0],
  ["M7", 289.744, 160.0],
  ["M7", 295.248, 40.0],
  ["M7", 295.248, 80.0],
  ["M7", 295.248, 120.0],
  ["M7", 295.248, 160.0],
  ["M7", 300.752, 40.0],
  ["M7", 300.752, 80.0],
  ["M7", 300.752, 120.0],
  ["M7", 300.752, 160.0],
  ["M7", 306.256, 40.0],
  ["M7", 306.256, 80.0],
  ["M7", 306.256, 120.0],
  ["M7", 306.256, 160.0],
  ["M7", 311.760, 40.0],
  ["M7", 311.760, 80.0],
  ["M7", 311.760, 120.0],
  ["M7", 311.760, 160.0],
  ["M7", 317.264, 40.0],
  ["M7", 317.264, 80.0],
  ["M7", 317.264, 120.0],
  ["M7", 317.264, 160.0],
  ["M7", 322.768, 40.0],
  ["M7", 322.768, 80.0],
  ["M7", 322.768, 120.0],
  ["M7", 322.768, 160.0],
  ["M7", 328.272, 40.0],
  ["M7", 328.272, 80.0],
  ["M7", 328.272, 120.0],
  ["M7", 328.272, 160.0],
  ["M7", 333.776, 40.0],
  ["M7", 333.776, 80.0],
  ["M7", 333.776, 120.0],
  ["M7", 333.776, 160.0],
  ["M7", 339.280, 40.0],
  ["M7", 339.280, 80.0],
  ["M7", 339.280, 120.0],
  ["M7", 339.280, 160.0],
  ["M7", 344.784, 40.0],
  ["M7", 344.784, 80.0],
  ["M7", 344.784, 120.0],
  ["M7", 344.784, 160.0],
  ["M7", 350.288, 40.0],
  ["M7", 350.288, 80.0],
  ["M7", 350.288, 120.0],
  ["M7", 350.288, 160.0],
  ["M7", 355.792, 40.0],
  ["M7", 355.792, 80.0],
  ["M7", 355.792, 120.0],
  ["M7", 355.792, 160.0],
  ["M7", 361.296, 40.0],
  ["M7", 361.296, 80.0],
  ["M7", 361.296, 120.0],
  ["M7", 361.296, 160.0],
  ["M7", 366.800, 40.0],
  ["M7", 366.800, 80.0],
  ["M7", 366.800, 120.0],
  ["M7", 366.800, 160.0],
  ["M7", 372.304, 40.0],
  ["M7", 372.304, 80.0],
  ["M7", 372.304, 120.0],
  ["M7", 372.304, 160.0],
  ["M7", 377.808, 40.0],
  ["M7", 377.808, 80.0],
  ["M7", 377.808, 120.0],
  ["M7", 377.808, 160.0],
  ["M7", 383.312, 40.0],
  ["M7", 383.312, 80.0],
  ["M7", 383.312, 120.0],
  ["M7", 383.312, 160.0],
  ["M7", 388.816, 40.0],
  ["M7", 388.816, 80.0],
  ["M7", 388.816, 120.0],
  ["M7", 388.816, 160.0],
  ["M7", 394.320, 40.0],
  ["M7", 394.320, 80.0],
  ["M7", 394.320, 120.0],
  ["M7", 394.320, 160.0],
  ["M7", 399.824, 40.0],
  ["M7", 399.824, 80.0],
  ["M7", 399.824, 120.0],
  ["M7", 399.824, 160.0],
  ["M7", 405.328, 40.0],
  ["M7", 405.328, 80.0],
  ["M7", 405.328, 120.0],
  ["M7", 405.328, 160.0],
  ["M7", 410.832, 40.0],
  ["M7", 410.832, 80.0],
  ["M7", 410.832, 120.0],
  ["M7", 410.832, 160.0],
  ["M7", 416.336, 40.0],
  ["M7", 416.336, 80.0],
  ["M7", 416.336, 120.0],
  ["M7", 416.336, 160.0],
  ["M7", 421.840, 40.0],
  ["M7", 421.840, 80.0],
  ["M7", 421.840, 120.0],
  ["M7", 421.840, 160.0],
  ["M7", 427.344, 40.0],
  ["M7", 427.344, 80.0],
  ["M7", 427.344, 120.0],
  ["M7", 427.344, 160.0],
  ["M7", 432.848, 40.0],
  ["M7", 432.848, 80.0],
  ["M7", 432.848, 120.0],
  ["M7", 432.848, 160.0],
]
