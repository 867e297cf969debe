# Top-level supply feed points, written by flow/scripts/power.tcl (make power-l2re_top); do not edit
# They lie where the chip's M8 lines, every 21.6 um from y = 10.8 um, cross the top's M7 straps.
[power]
sources.VDD = [["M7", 75.728, 10.800], ["M7", 75.728, 32.400], ["M7", 75.728, 54.000], ["M7", 75.728, 75.600], ["M7", 75.728, 97.200], ["M7", 75.728, 118.800], ["M7", 75.728, 140.400], ["M7", 295.352, 10.800], ["M7", 295.352, 32.400], ["M7", 295.352, 54.000], ["M7", 295.352, 75.600], ["M7", 295.352, 97.200], ["M7", 295.352, 118.800], ["M7", 295.352, 140.400], ["M7", 295.352, 162.000], ["M7", 295.352, 183.600], ["M7", 295.352, 205.200], ["M7", 284.552, 10.800], ["M7", 284.552, 32.400], ["M7", 284.552, 54.000], ["M7", 284.552, 75.600], ["M7", 284.552, 97.200], ["M7", 284.552, 118.800], ["M7", 284.552, 140.400], ["M7", 284.552, 162.000], ["M7", 284.552, 183.600], ["M7", 284.552, 205.200], ["M7", 273.752, 10.800], ["M7", 273.752, 32.400], ["M7", 273.752, 54.000], ["M7", 273.752, 75.600], ["M7", 273.752, 97.200], ["M7", 273.752, 118.800], ["M7", 273.752, 140.400], ["M7", 273.752, 162.000], ["M7", 273.752, 183.600], ["M7", 273.752, 205.200], ["M7", 262.952, 10.800], ["M7", 262.952, 32.400], ["M7", 262.952, 54.000], ["M7", 262.952, 75.600], ["M7", 262.952, 97.200], ["M7", 262.952, 118.800], ["M7", 262.952, 140.400], ["M7", 262.952, 162.000], ["M7", 262.952, 183.600], ["M7", 262.952, 205.200], ["M7", 252.152, 10.800], ["M7", 252.152, 32.400], ["M7", 252.152, 54.000], ["M7", 252.152, 75.600], ["M7", 252.152, 97.200], ["M7", 252.152, 118.800], ["M7", 252.152, 140.400], ["M7", 252.152, 162.000], ["M7", 252.152, 183.600], ["M7", 252.152, 205.200], ["M7", 241.352, 10.800], ["M7", 241.352, 32.400], ["M7", 241.352, 54.000], ["M7", 241.352, 75.600], ["M7", 241.352, 97.200], ["M7", 241.352, 118.800], ["M7", 241.352, 140.400], ["M7", 241.352, 162.000], ["M7", 241.352, 183.600], ["M7", 241.352, 205.200], ["M7", 230.552, 10.800], ["M7", 230.552, 32.400], ["M7", 230.552, 54.000], ["M7", 230.552, 75.600], ["M7", 230.552, 97.200], ["M7", 230.552, 118.800], ["M7", 230.552, 140.400], ["M7", 230.552, 162.000], ["M7", 230.552, 183.600], ["M7", 230.552, 205.200], ["M7", 219.752, 10.800], ["M7", 219.752, 32.400], ["M7", 219.752, 54.000], ["M7", 219.752, 75.600], ["M7", 219.752, 97.200], ["M7", 219.752, 118.800], ["M7", 219.752, 140.400], ["M7", 219.752, 162.000], ["M7", 219.752, 183.600], ["M7", 219.752, 205.200], ["M7", 208.952, 10.800], ["M7", 208.952, 32.400], ["M7", 208.952, 54.000], ["M7", 208.952, 75.600], ["M7", 208.952, 97.200], ["M7", 208.952, 118.800], ["M7", 208.952, 140.400], ["M7", 208.952, 162.000], ["M7", 208.952, 183.600], ["M7", 208.952, 205.200], ["M7", 198.152, 10.800], ["M7", 198.152, 32.400], ["M7", 198.152, 54.000], ["M7", 198.152, 75.600], ["M7", 198.152, 97.200], ["M7", 198.152, 118.800], ["M7", 198.152, 140.400], ["M7", 198.152, 162.000], ["M7", 198.152, 183.600], ["M7", 198.152, 205.200], ["M7", 187.352, 10.800], ["M7", 187.352, 32.400], ["M7", 187.352, 54.000], ["M7", 187.352, 75.600], ["M7", 187.352, 97.200], ["M7", 187.352, 118.800], ["M7", 187.352, 140.400], ["M7", 187.352, 162.000], ["M7", 187.352, 183.600], ["M7", 187.352, 205.200], ["M7", 176.552, 10.800], ["M7", 176.552, 32.400], ["M7", 176.552, 54.000], ["M7", 176.552, 75.600], ["M7", 176.552, 97.200], ["M7", 176.552, 118.800], ["M7", 176.552, 140.400], ["M7", 176.552, 162.000], ["M7", 176.552, 183.600], ["M7", 176.552, 205.200], ["M7", 165.752, 10.800], ["M7", 165.752, 32.400], ["M7", 165.752, 54.000], ["M7", 165.752, 75.600], ["M7", 165.752, 97.200], ["M7", 165.752, 118.800], ["M7", 165.752, 140.400], ["M7", 165.752, 162.000], ["M7", 165.752, 183.600], ["M7", 165.752, 205.200], ["M7", 154.952, 10.800], ["M7", 154.952, 32.400], ["M7", 154.952, 54.000], ["M7", 154.952, 75.600], ["M7", 154.952, 97.200], ["M7", 154.952, 118.800], ["M7", 154.952, 140.400], ["M7", 154.952, 162.000], ["M7", 154.952, 183.600], ["M7", 154.952, 205.200], ["M7", 144.152, 10.800], ["M7", 144.152, 32.400], ["M7", 144.152, 54.000], ["M7", 144.152, 75.600], ["M7", 144.152, 97.200], ["M7", 144.152, 118.800], ["M7", 144.152, 140.400], ["M7", 144.152, 162.000], ["M7", 144.152, 183.600], ["M7", 144.152, 205.200], ["M7", 133.352, 10.800], ["M7", 133.352, 32.400], ["M7", 133.352, 54.000], ["M7", 133.352, 75.600], ["M7", 133.352, 97.200], ["M7", 133.352, 118.800], ["M7", 133.352, 140.400], ["M7", 133.352, 162.000], ["M7", 133.352, 183.600], ["M7", 133.352, 205.200], ["M7", 122.552, 10.800], ["M7", 122.552, 32.400], ["M7", 122.552, 54.000], ["M7", 122.552, 75.600], ["M7", 122.552, 97.200], ["M7", 122.552, 118.800], ["M7", 122.552, 140.400], ["M7", 122.552, 162.000], ["M7", 122.552, 183.600], ["M7", 122.552, 205.200], ["M7", 111.752, 10.800], ["M7", 111.752, 32.400], ["M7", 111.752, 54.000], ["M7", 111.752, 75.600], ["M7", 111.752, 97.200], ["M7", 111.752, 118.800], ["M7", 111.752, 140.400], ["M7", 111.752, 162.000], ["M7", 111.752, 183.600], ["M7", 111.752, 205.200], ["M7", 100.952, 10.800], ["M7", 100.952, 32.400], ["M7", 100.952, 54.000], ["M7", 100.952, 75.600], ["M7", 100.952, 97.200], ["M7", 100.952, 118.800], ["M7", 100.952, 140.400], ["M7", 100.952, 162.000], ["M7", 100.952, 183.600], ["M7", 100.952, 205.200], ["M7", 90.152, 10.800], ["M7", 90.152, 32.400], ["M7", 90.152, 54.000], ["M7", 90.152, 75.600], ["M7", 90.152, 97.200], ["M7", 90.152, 118.800], ["M7", 90.152, 140.400], ["M7", 90.152, 162.000], ["M7", 90.152, 183.600], ["M7", 90.152, 205.200], ["M7", 79.352, 10.800], ["M7", 79.352, 32.400], ["M7", 79.352, 54.000], ["M7", 79.352, 75.600], ["M7", 79.352, 97.200], ["M7", 79.352, 118.800], ["M7", 79.352, 140.400], ["M7", 79.352, 162.000], ["M7", 79.352, 183.600], ["M7", 79.352, 205.200], ["M7", 68.552, 10.800], ["M7", 68.552, 32.400], ["M7", 68.552, 54.000], ["M7", 68.552, 75.600], ["M7", 68.552, 97.200], ["M7", 68.552, 118.800], ["M7", 68.552, 140.400], ["M7", 68.552, 162.000], ["M7", 68.552, 183.600], ["M7", 68.552, 205.200], ["M7", 57.752, 10.800], ["M7", 57.752, 32.400], ["M7", 57.752, 54.000], ["M7", 57.752, 75.600], ["M7", 57.752, 97.200], ["M7", 57.752, 118.800], ["M7", 57.752, 140.400], ["M7", 57.752, 162.000], ["M7", 57.752, 183.600], ["M7", 57.752, 205.200], ["M7", 46.952, 10.800], ["M7", 46.952, 32.400], ["M7", 46.952, 54.000], ["M7", 46.952, 75.600], ["M7", 46.952, 97.200], ["M7", 46.952, 118.800], ["M7", 46.952, 140.400], ["M7", 46.952, 162.000], ["M7", 46.952, 183.600], ["M7", 46.952, 205.200], ["M7", 36.152, 10.800], ["M7", 36.152, 32.400], ["M7", 36.152, 54.000], ["M7", 36.152, 75.600], ["M7", 36.152, 97.200], ["M7", 36.152, 118.800], ["M7", 36.152, 140.400], ["M7", 36.152, 162.000], ["M7", 36.152, 183.600], ["M7", 36.152, 205.200], ["M7", 25.352, 10.800], ["M7", 25.352, 32.400], ["M7", 25.352, 54.000], ["M7", 25.352, 75.600], ["M7", 25.352, 97.200], ["M7", 25.352, 118.800], ["M7", 25.352, 140.400], ["M7", 25.352, 162.000], ["M7", 25.352, 183.600], ["M7", 25.352, 205.200], ["M7", 14.552, 10.800], ["M7", 14.552, 32.400], ["M7", 14.552, 54.000], ["M7", 14.552, 75.600], ["M7", 14.552, 97.200], ["M7", 14.552, 118.800], ["M7", 14.552, 140.400], ["M7", 14.552, 162.000], ["M7", 14.552, 183.600], ["M7", 14.552, 205.200], ["M7", 3.752, 10.800], ["M7", 3.752, 32.400], ["M7", 3.752, 54.000], ["M7", 3.752, 75.600], ["M7", 3.752, 97.200], ["M7", 3.752, 118.800], ["M7", 3.752, 140.400], ["M7", 3.752, 162.000], ["M7", 3.752, 183.600], ["M7", 3.752, 205.200]]
sources.VSS = [["M7", 76.432, 10.800], ["M7", 76.432, 32.400], ["M7", 76.432, 54.000], ["M7", 76.432, 75.600], ["M7", 76.432, 97.200], ["M7", 76.432, 118.800], ["M7", 76.432, 140.400], ["M7", 305.480, 10.800], ["M7", 305.480, 32.400], ["M7", 305.480, 54.000], ["M7", 305.480, 75.600], ["M7", 305.480, 97.200], ["M7", 305.480, 118.800], ["M7", 305.480, 140.400], ["M7", 305.480, 162.000], ["M7", 305.480, 183.600], ["M7", 305.480, 205.200], ["M7", 294.680, 10.800], ["M7", 294.680, 32.400], ["M7", 294.680, 54.000], ["M7", 294.680, 75.600], ["M7", 294.680, 97.200], ["M7", 294.680, 118.800], ["M7", 294.680, 140.400], ["M7", 294.680, 162.000], ["M7", 294.680, 183.600], ["M7", 294.680, 205.200], ["M7", 283.880, 10.800], ["M7", 283.880, 32.400], ["M7", 283.880, 54.000], ["M7", 283.880, 75.600], ["M7", 283.880, 97.200], ["M7", 283.880, 118.800], ["M7", 283.880, 140.400], ["M7", 283.880, 162.000], ["M7", 283.880, 183.600], ["M7", 283.880, 205.200], ["M7", 273.080, 10.800], ["M7", 273.080, 32.400], ["M7", 273.080, 54.000], ["M7", 273.080, 75.600], ["M7", 273.080, 97.200], ["M7", 273.080, 118.800], ["M7", 273.080, 140.400], ["M7", 273.080, 162.000], ["M7", 273.080, 183.600], ["M7", 273.080, 205.200], ["M7", 262.280, 10.800], ["M7", 262.280, 32.400], ["M7", 262.280, 54.000], ["M7", 262.280, 75.600], ["M7", 262.280, 97.200], ["M7", 262.280, 118.800], ["M7", 262.280, 140.400], ["M7", 262.280, 162.000], ["M7", 262.280, 183.600], ["M7", 262.280, 205.200], ["M7", 251.480, 10.800], ["M7", 251.480, 32.400], ["M7", 251.480, 54.000], ["M7", 251.480, 75.600], ["M7", 251.480, 97.200], ["M7", 251.480, 118.800], ["M7", 251.480, 140.400], ["M7", 251.480, 162.000], ["M7", 251.480, 183.600], ["M7", 251.480, 205.200], ["M7", 240.680, 10.800], ["M7", 240.680, 32.400], ["M7", 240.680, 54.000], ["M7", 240.680, 75.600], ["M7", 240.680, 97.200], ["M7", 240.680, 118.800], ["M7", 240.680, 140.400], ["M7", 240.680, 162.000], ["M7", 240.680, 183.600], ["M7", 240.680, 205.200], ["M7", 229.880, 10.800], ["M7", 229.880, 32.400], ["M7", 229.880, 54.000], ["M7", 229.880, 75.600], ["M7", 229.880, 97.200], ["M7", 229.880, 118.800], ["M7", 229.880, 140.400], ["M7", 229.880, 162.000], ["M7", 229.880, 183.600], ["M7", 229.880, 205.200], ["M7", 219.080, 10.800], ["M7", 219.080, 32.400], ["M7", 219.080, 54.000], ["M7", 219.080, 75.600], ["M7", 219.080, 97.200], ["M7", 219.080, 118.800], ["M7", 219.080, 140.400], ["M7", 219.080, 162.000], ["M7", 219.080, 183.600], ["M7", 219.080, 205.200], ["M7", 208.280, 10.800], ["M7", 208.280, 32.400], ["M7", 208.280, 54.000], ["M7", 208.280, 75.600], ["M7", 208.280, 97.200], ["M7", 208.280, 118.800], ["M7", 208.280, 140.400], ["M7", 208.280, 162.000], ["M7", 208.280, 183.600], ["M7", 208.280, 205.200], ["M7", 197.480, 10.800], ["M7", 197.480, 32.400], ["M7", 197.480, 54.000], ["M7", 197.480, 75.600], ["M7", 197.480, 97.200], ["M7", 197.480, 118.800], ["M7", 197.480, 140.400], ["M7", 197.480, 162.000], ["M7", 197.480, 183.600], ["M7", 197.480, 205.200], ["M7", 186.680, 10.800], ["M7", 186.680, 32.400], ["M7", 186.680, 54.000], ["M7", 186.680, 75.600], ["M7", 186.680, 97.200], ["M7", 186.680, 118.800], ["M7", 186.680, 140.400], ["M7", 186.680, 162.000], ["M7", 186.680, 183.600], ["M7", 186.680, 205.200], ["M7", 175.880, 10.800], ["M7", 175.880, 32.400], ["M7", 175.880, 54.000], ["M7", 175.880, 75.600], ["M7", 175.880, 97.200], ["M7", 175.880, 118.800], ["M7", 175.880, 140.400], ["M7", 175.880, 162.000], ["M7", 175.880, 183.600], ["M7", 175.880, 205.200], ["M7", 165.080, 10.800], ["M7", 165.080, 32.400], ["M7", 165.080, 54.000], ["M7", 165.080, 75.600], ["M7", 165.080, 97.200], ["M7", 165.080, 118.800], ["M7", 165.080, 140.400], ["M7", 165.080, 162.000], ["M7", 165.080, 183.600], ["M7", 165.080, 205.200], ["M7", 154.280, 10.800], ["M7", 154.280, 32.400], ["M7", 154.280, 54.000], ["M7", 154.280, 75.600], ["M7", 154.280, 97.200], ["M7", 154.280, 118.800], ["M7", 154.280, 140.400], ["M7", 154.280, 162.000], ["M7", 154.280, 183.600], ["M7", 154.280, 205.200], ["M7", 143.480, 10.800], ["M7", 143.480, 32.400], ["M7", 143.480, 54.000], ["M7", 143.480, 75.600], ["M7", 143.480, 97.200], ["M7", 143.480, 118.800], ["M7", 143.480, 140.400], ["M7", 143.480, 162.000], ["M7", 143.480, 183.600], ["M7", 143.480, 205.200], ["M7", 132.680, 10.800], ["M7", 132.680, 32.400], ["M7", 132.680, 54.000], ["M7", 132.680, 75.600], ["M7", 132.680, 97.200], ["M7", 132.680, 118.800], ["M7", 132.680, 140.400], ["M7", 132.680, 162.000], ["M7", 132.680, 183.600], ["M7", 132.680, 205.200], ["M7", 121.880, 10.800], ["M7", 121.880, 32.400], ["M7", 121.880, 54.000], ["M7", 121.880, 75.600], ["M7", 121.880, 97.200], ["M7", 121.880, 118.800], ["M7", 121.880, 140.400], ["M7", 121.880, 162.000], ["M7", 121.880, 183.600], ["M7", 121.880, 205.200], ["M7", 111.080, 10.800], ["M7", 111.080, 32.400], ["M7", 111.080, 54.000], ["M7", 111.080, 75.600], ["M7", 111.080, 97.200], ["M7", 111.080, 118.800], ["M7", 111.080, 140.400], ["M7", 111.080, 162.000], ["M7", 111.080, 183.600], ["M7", 111.080, 205.200], ["M7", 100.280, 10.800], ["M7", 100.280, 32.400], ["M7", 100.280, 54.000], ["M7", 100.280, 75.600], ["M7", 100.280, 97.200], ["M7", 100.280, 118.800], ["M7", 100.280, 140.400], ["M7", 100.280, 162.000], ["M7", 100.280, 183.600], ["M7", 100.280, 205.200], ["M7", 89.480, 10.800], ["M7", 89.480, 32.400], ["M7", 89.480, 54.000], ["M7", 89.480, 75.600], ["M7", 89.480, 97.200], ["M7", 89.480, 118.800], ["M7", 89.480, 140.400], ["M7", 89.480, 162.000], ["M7", 89.480, 183.600], ["M7", 89.480, 205.200], ["M7", 78.680, 10.800], ["M7", 78.680, 32.400], ["M7", 78.680, 54.000], ["M7", 78.680, 75.600], ["M7", 78.680, 97.200], ["M7", 78.680, 118.800], ["M7", 78.680, 140.400], ["M7", 78.680, 162.000], ["M7", 78.680, 183.600], ["M7", 78.680, 205.200], ["M7", 67.880, 10.800], ["M7", 67.880, 32.400], ["M7", 67.880, 54.000], ["M7", 67.880, 75.600], ["M7", 67.880, 97.200], ["M7", 67.880, 118.800], ["M7", 67.880, 140.400], ["M7", 67.880, 162.000], ["M7", 67.880, 183.600], ["M7", 67.880, 205.200], ["M7", 57.080, 10.800], ["M7", 57.080, 32.400], ["M7", 57.080, 54.000], ["M7", 57.080, 75.600], ["M7", 57.080, 97.200], ["M7", 57.080, 118.800], ["M7", 57.080, 140.400], ["M7", 57.080, 162.000], ["M7", 57.080, 183.600], ["M7", 57.080, 205.200], ["M7", 46.280, 10.800], ["M7", 46.280, 32.400], ["M7", 46.280, 54.000], ["M7", 46.280, 75.600], ["M7", 46.280, 97.200], ["M7", 46.280, 118.800], ["M7", 46.280, 140.400], ["M7", 46.280, 162.000], ["M7", 46.280, 183.600], ["M7", 46.280, 205.200], ["M7", 35.480, 10.800], ["M7", 35.480, 32.400], ["M7", 35.480, 54.000], ["M7", 35.480, 75.600], ["M7", 35.480, 97.200], ["M7", 35.480, 118.800], ["M7", 35.480, 140.400], ["M7", 35.480, 162.000], ["M7", 35.480, 183.600], ["M7", 35.480, 205.200], ["M7", 24.680, 10.800], ["M7", 24.680, 32.400], ["M7", 24.680, 54.000], ["M7", 24.680, 75.600], ["M7", 24.680, 97.200], ["M7", 24.680, 118.800], ["M7", 24.680, 140.400], ["M7", 24.680, 162.000], ["M7", 24.680, 183.600], ["M7", 24.680, 205.200], ["M7", 13.880, 10.800], ["M7", 13.880, 32.400], ["M7", 13.880, 54.000], ["M7", 13.880, 75.600], ["M7", 13.880, 97.200], ["M7", 13.880, 118.800], ["M7", 13.880, 140.400], ["M7", 13.880, 162.000], ["M7", 13.880, 183.600], ["M7", 13.880, 205.200], ["M7", 3.080, 10.800], ["M7", 3.080, 32.400], ["M7", 3.080, 54.000], ["M7", 3.080, 75.600], ["M7", 3.080, 97.200], ["M7", 3.080, 118.800], ["M7", 3.080, 140.400], ["M7", 3.080, 162.000], ["M7", 3.080, 183.600], ["M7", 3.080, 205.200]]
