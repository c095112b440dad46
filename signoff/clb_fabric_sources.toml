# written by scripts/bumps.tcl for a 220.320 395.280 um die; regenerate it with make top-sources, never by hand
# 45 bumps at a 45.000 um pitch, VDD where i + j is even; each feeds on its own rail's M9 straps under its landing
[power]
sources.VDD = [
  ["M9", 6.375, 1.250],
  ["M9", 6.375, 3.750],
  ["M9", 6.375, 6.250],
  ["M9", 6.375, 8.750],
  ["M9", 6.375, 81.250],
  ["M9", 6.375, 83.750],
  ["M9", 6.375, 86.250],
  ["M9", 6.375, 88.750],
  ["M9", 6.375, 91.250],
  ["M9", 6.375, 93.750],
  ["M9", 6.375, 96.250],
  ["M9", 6.375, 98.750],
  ["M9", 6.375, 171.250],
  ["M9", 6.375, 173.750],
  ["M9", 6.375, 176.250],
  ["M9", 6.375, 178.750],
  ["M9", 6.375, 181.250],
  ["M9", 6.375, 183.750],
  ["M9", 6.375, 186.250],
  ["M9", 6.375, 188.750],
  ["M9", 6.375, 261.250],
  ["M9", 6.375, 263.750],
  ["M9", 6.375, 266.250],
  ["M9", 6.375, 268.750],
  ["M9", 6.375, 271.250],
  ["M9", 6.375, 273.750],
  ["M9", 6.375, 276.250],
  ["M9", 6.375, 278.750],
  ["M9", 6.375, 351.250],
  ["M9", 6.375, 353.750],
  ["M9", 6.375, 356.250],
  ["M9", 6.375, 358.750],
  ["M9", 6.375, 361.250],
  ["M9", 6.375, 363.750],
  ["M9", 6.375, 366.250],
  ["M9", 6.375, 368.750],
  ["M9", 36.075, 36.250],
  ["M9", 36.075, 38.750],
  ["M9", 36.075, 41.250],
  ["M9", 36.075, 43.750],
  ["M9", 36.075, 46.250],
  ["M9", 36.075, 48.750],
  ["M9", 36.075, 51.250],
  ["M9", 36.075, 53.750],
  ["M9", 41.175, 36.250],
  ["M9", 41.175, 38.750],
  ["M9", 41.175, 41.250],
  ["M9", 41.175, 43.750],
  ["M9", 41.175, 46.250],
  ["M9", 41.175, 48.750],
  ["M9", 41.175, 51.250],
  ["M9", 41.175, 53.750],
  ["M9", 46.275, 36.250],
  ["M9", 46.275, 38.750],
  ["M9", 46.275, 41.250],
  ["M9", 46.275, 43.750],
  ["M9", 46.275, 46.250],
  ["M9", 46.275, 48.750],
  ["M9", 46.275, 51.250],
  ["M9", 46.275, 53.750],
  ["M9", 51.375, 36.250],
  ["M9", 51.375, 38.750],
  ["M9", 51.375, 41.250],
  ["M9", 51.375, 43.750],
  ["M9", 51.375, 46.250],
  ["M9", 51.375, 48.750],
  ["M9", 51.375, 51.250],
  ["M9", 51.375, 53.750],
  ["M9", 36.075, 126.250],
  ["M9", 36.075, 128.750],
  ["M9", 36.075, 131.250],
  ["M9", 36.075, 133.750],
  ["M9", 36.075, 136.250],
  ["M9", 36.075, 138.750],
  ["M9", 36.075, 141.250],
  ["M9", 36.075, 143.750],
  ["M9", 41.175, 126.250],
  ["M9", 41.175, 128.750],
  ["M9", 41.175, 131.250],
  ["M9", 41.175, 133.750],
  ["M9", 41.175, 136.250],
  ["M9", 41.175, 138.750],
  ["M9", 41.175, 141.250],
  ["M9", 41.175, 143.750],
  ["M9", 46.275, 126.250],
  ["M9", 46.275, 128.750],
  ["M9", 46.275, 131.250],
  ["M9", 46.275, 133.750],
  ["M9", 46.275, 136.250],
  ["M9", 46.275, 138.750],
  ["M9", 46.275, 141.250],
  ["M9", 46.275, 143.750],
  ["M9", 51.375, 126.250],
  ["M9", 51.375, 128.750],
  ["M9", 51.375, 131.250],
  ["M9", 51.375, 133.750],
  ["M9", 51.375, 136.250],
  ["M9", 51.375, 138.750],
  ["M9", 51.375, 141.250],
  ["M9", 51.375, 143.750],
  ["M9", 36.075, 216.250],
  ["M9", 36.075, 218.750],
  ["M9", 36.075, 221.250],
  ["M9", 36.075, 223.750],
  ["M9", 36.075, 226.250],
  ["M9", 36.075, 228.750],
  ["M9", 36.075, 231.250],
  ["M9", 36.075, 233.750],
  ["M9", 41.175, 216.250],
  ["M9", 41.175, 218.750],
  ["M9", 41.175, 221.250],
  ["M9", 41.175, 223.750],
  ["M9", 41.175, 226.250],
  ["M9", 41.175, 228.750],
  ["M9", 41.175, 231.250],
  ["M9", 41.175, 233.750],
  ["M9", 46.275, 216.250],
  ["M9", 46.275, 218.750],
  ["M9", 46.275, 221.250],
  ["M9", 46.275, 223.750],
  ["M9", 46.275, 226.250],
  ["M9", 46.275, 228.750],
  ["M9", 46.275, 231.250],
  ["M9", 46.275, 233.750],
  ["M9", 51.375, 216.250],
  ["M9", 51.375, 218.750],
  ["M9", 51.375, 221.250],
  ["M9", 51.375, 223.750],
  ["M9", 51.375, 226.250],
  ["M9", 51.375, 228.750],
  ["M9", 51.375, 231.250],
  ["M9", 51.375, 233.750],
  ["M9", 36.075, 306.250],
  ["M9", 36.075, 308.750],
  ["M9", 36.075, 311.250],
  ["M9", 36.075, 313.750],
  ["M9", 36.075, 316.250],
  ["M9", 36.075, 318.750],
  ["M9", 36.075, 321.250],
  ["M9", 36.075, 323.750],
  ["M9", 41.175, 306.250],
  ["M9", 41.175, 308.750],
  ["M9", 41.175, 311.250],
  ["M9", 41.175, 313.750],
  ["M9", 41.175, 316.250],
  ["M9", 41.175, 318.750],
  ["M9", 41.175, 321.250],
  ["M9", 41.175, 323.750],
  ["M9", 46.275, 306.250],
  ["M9", 46.275, 308.750],
  ["M9", 46.275, 311.250],
  ["M9", 46.275, 313.750],
  ["M9", 46.275, 316.250],
  ["M9", 46.275, 318.750],
  ["M9", 46.275, 321.250],
  ["M9", 46.275, 323.750],
  ["M9", 51.375, 306.250],
  ["M9", 51.375, 308.750],
  ["M9", 51.375, 311.250],
  ["M9", 51.375, 313.750],
  ["M9", 51.375, 316.250],
  ["M9", 51.375, 318.750],
  ["M9", 51.375, 321.250],
  ["M9", 51.375, 323.750],
  ["M9", 81.075, 1.250],
  ["M9", 81.075, 3.750],
  ["M9", 81.075, 6.250],
  ["M9", 81.075, 8.750],
  ["M9", 86.175, 1.250],
  ["M9", 86.175, 3.750],
  ["M9", 86.175, 6.250],
  ["M9", 86.175, 8.750],
  ["M9", 91.275, 1.250],
  ["M9", 91.275, 3.750],
  ["M9", 91.275, 6.250],
  ["M9", 91.275, 8.750],
  ["M9", 96.375, 1.250],
  ["M9", 96.375, 3.750],
  ["M9", 96.375, 6.250],
  ["M9", 96.375, 8.750],
  ["M9", 81.075, 81.250],
  ["M9", 81.075, 83.750],
  ["M9", 81.075, 86.250],
  ["M9", 81.075, 88.750],
  ["M9", 81.075, 91.250],
  ["M9", 81.075, 93.750],
  ["M9", 81.075, 96.250],
  ["M9", 81.075, 98.750],
  ["M9", 86.175, 81.250],
  ["M9", 86.175, 83.750],
  ["M9", 86.175, 86.250],
  ["M9", 86.175, 88.750],
  ["M9", 86.175, 91.250],
  ["M9", 86.175, 93.750],
  ["M9", 86.175, 96.250],
  ["M9", 86.175, 98.750],
  ["M9", 91.275, 81.250],
  ["M9", 91.275, 83.750],
  ["M9", 91.275, 86.250],
  ["M9", 91.275, 88.750],
  ["M9", 91.275, 91.250],
  ["M9", 91.275, 93.750],
  ["M9", 91.275, 96.250],
  ["M9", 91.275, 98.750],
  ["M9", 96.375, 81.250],
  ["M9", 96.375, 83.750],
  ["M9", 96.375, 86.250],
  ["M9", 96.375, 88.750],
  ["M9", 96.375, 91.250],
  ["M9", 96.375, 93.750],
  ["M9", 96.375, 96.250],
  ["M9", 96.375, 98.750],
  ["M9", 81.075, 171.250],
  ["M9", 81.075, 173.750],
  ["M9", 81.075, 176.250],
  ["M9", 81.075, 178.750],
  ["M9", 81.075, 181.250],
  ["M9", 81.075, 183.750],
  ["M9", 81.075, 186.250],
  ["M9", 81.075, 188.750],
  ["M9", 86.175, 171.250],
  ["M9", 86.175, 173.750],
  ["M9", 86.175, 176.250],
  ["M9", 86.175, 178.750],
  ["M9", 86.175, 181.250],
  ["M9", 86.175, 183.750],
  ["M9", 86.175, 186.250],
  ["M9", 86.175, 188.750],
  ["M9", 91.275, 171.250],
  ["M9", 91.275, 173.750],
  ["M9", 91.275, 176.250],
  ["M9", 91.275, 178.750],
  ["M9", 91.275, 181.250],
  ["M9", 91.275, 183.750],
  ["M9", 91.275, 186.250],
  ["M9", 91.275, 188.750],
  ["M9", 96.375, 171.250],
  ["M9", 96.375, 173.750],
  ["M9", 96.375, 176.250],
  ["M9", 96.375, 178.750],
  ["M9", 96.375, 181.250],
  ["M9", 96.375, 183.750],
  ["M9", 96.375, 186.250],
  ["M9", 96.375, 188.750],
  ["M9", 81.075, 261.250],
  ["M9", 81.075, 263.750],
  ["M9", 81.075, 266.250],
  ["M9", 81.075, 268.750],
  ["M9", 81.075, 271.250],
  ["M9", 81.075, 273.750],
  ["M9", 81.075, 276.250],
  ["M9", 81.075, 278.750],
  ["M9", 86.175, 261.250],
  ["M9", 86.175, 263.750],
  ["M9", 86.175, 266.250],
  ["M9", 86.175, 268.750],
  ["M9", 86.175, 271.250],
  ["M9", 86.175, 273.750],
  ["M9", 86.175, 276.250],
  ["M9", 86.175, 278.750],
  ["M9", 91.275, 261.250],
  ["M9", 91.275, 263.750],
  ["M9", 91.275, 266.250],
  ["M9", 91.275, 268.750],
  ["M9", 91.275, 271.250],
  ["M9", 91.275, 273.750],
  ["M9", 91.275, 276.250],
  ["M9", 91.275, 278.750],
  ["M9", 96.375, 261.250],
  ["M9", 96.375, 263.750],
  ["M9", 96.375, 266.250],
  ["M9", 96.375, 268.750],
  ["M9", 96.375, 271.250],
  ["M9", 96.375, 273.750],
  ["M9", 96.375, 276.250],
  ["M9", 96.375, 278.750],
  ["M9", 81.075, 351.250],
  ["M9", 81.075, 353.750],
  ["M9", 81.075, 356.250],
  ["M9", 81.075, 358.750],
  ["M9", 81.075, 361.250],
  ["M9", 81.075, 363.750],
  ["M9", 81.075, 366.250],
  ["M9", 81.075, 368.750],
  ["M9", 86.175, 351.250],
  ["M9", 86.175, 353.750],
  ["M9", 86.175, 356.250],
  ["M9", 86.175, 358.750],
  ["M9", 86.175, 361.250],
  ["M9", 86.175, 363.750],
  ["M9", 86.175, 366.250],
  ["M9", 86.175, 368.750],
  ["M9", 91.275, 351.250],
  ["M9", 91.275, 353.750],
  ["M9", 91.275, 356.250],
  ["M9", 91.275, 358.750],
  ["M9", 91.275, 361.250],
  ["M9", 91.275, 363.750],
  ["M9", 91.275, 366.250],
  ["M9", 91.275, 368.750],
  ["M9", 96.375, 351.250],
  ["M9", 96.375, 353.750],
  ["M9", 96.375, 356.250],
  ["M9", 96.375, 358.750],
  ["M9", 96.375, 361.250],
  ["M9", 96.375, 363.750],
  ["M9", 96.375, 366.250],
  ["M9", 96.375, 368.750],
  ["M9", 126.075, 36.250],
  ["M9", 126.075, 38.750],
  ["M9", 126.075, 41.250],
  ["M9", 126.075, 43.750],
  ["M9", 126.075, 46.250],
  ["M9", 126.075, 48.750],
  ["M9", 126.075, 51.250],
  ["M9", 126.075, 53.750],
  ["M9", 131.175, 36.250],
  ["M9", 131.175, 38.750],
  ["M9", 131.175, 41.250],
  ["M9", 131.175, 43.750],
  ["M9", 131.175, 46.250],
  ["M9", 131.175, 48.750],
  ["M9", 131.175, 51.250],
  ["M9", 131.175, 53.750],
  ["M9", 136.275, 36.250],
  ["M9", 136.275, 38.750],
  ["M9", 136.275, 41.250],
  ["M9", 136.275, 43.750],
  ["M9", 136.275, 46.250],
  ["M9", 136.275, 48.750],
  ["M9", 136.275, 51.250],
  ["M9", 136.275, 53.750],
  ["M9", 141.375, 36.250],
  ["M9", 141.375, 38.750],
  ["M9", 141.375, 41.250],
  ["M9", 141.375, 43.750],
  ["M9", 141.375, 46.250],
  ["M9", 141.375, 48.750],
  ["M9", 141.375, 51.250],
  ["M9", 141.375, 53.750],
  ["M9", 126.075, 126.250],
  ["M9", 126.075, 128.750],
  ["M9", 126.075, 131.250],
  ["M9", 126.075, 133.750],
  ["M9", 126.075, 136.250],
  ["M9", 126.075, 138.750],
  ["M9", 126.075, 141.250],
  ["M9", 126.075, 143.750],
  ["M9", 131.175, 126.250],
  ["M9", 131.175, 128.750],
  ["M9", 131.175, 131.250],
  ["M9", 131.175, 133.750],
  ["M9", 131.175, 136.250],
  ["M9", 131.175, 138.750],
  ["M9", 131.175, 141.250],
  ["M9", 131.175, 143.750],
  ["M9", 136.275, 126.250],
  ["M9", 136.275, 128.750],
  ["M9", 136.275, 131.250],
  ["M9", 136.275, 133.750],
  ["M9", 136.275, 136.250],
  ["M9", 136.275, 138.750],
  ["M9", 136.275, 141.250],
  ["M9", 136.275, 143.750],
  ["M9", 141.375, 126.250],
  ["M9", 141.375, 128.750],
  ["M9", 141.375, 131.250],
  ["M9", 141.375, 133.750],
  ["M9", 141.375, 136.250],
  ["M9", 141.375, 138.750],
  ["M9", 141.375, 141.250],
  ["M9", 141.375, 143.750],
  ["M9", 126.075, 216.250],
  ["M9", 126.075, 218.750],
  ["M9", 126.075, 221.250],
  ["M9", 126.075, 223.750],
  ["M9", 126.075, 226.250],
  ["M9", 126.075, 228.750],
  ["M9", 126.075, 231.250],
  ["M9", 126.075, 233.750],
  ["M9", 131.175, 216.250],
  ["M9", 131.175, 218.750],
  ["M9", 131.175, 221.250],
  ["M9", 131.175, 223.750],
  ["M9", 131.175, 226.250],
  ["M9", 131.175, 228.750],
  ["M9", 131.175, 231.250],
  ["M9", 131.175, 233.750],
  ["M9", 136.275, 216.250],
  ["M9", 136.275, 218.750],
  ["M9", 136.275, 221.250],
  ["M9", 136.275, 223.750],
  ["M9", 136.275, 226.250],
  ["M9", 136.275, 228.750],
  ["M9", 136.275, 231.250],
  ["M9", 136.275, 233.750],
  ["M9", 141.375, 216.250],
  ["M9", 141.375, 218.750],
  ["M9", 141.375, 221.250],
  ["M9", 141.375, 223.750],
  ["M9", 141.375, 226.250],
  ["M9", 141.375, 228.750],
  ["M9", 141.375, 231.250],
  ["M9", 141.375, 233.750],
  ["M9", 126.075, 306.250],
  ["M9", 126.075, 308.750],
  ["M9", 126.075, 311.250],
  ["M9", 126.075, 313.750],
  ["M9", 126.075, 316.250],
  ["M9", 126.075, 318.750],
  ["M9", 126.075, 321.250],
  ["M9", 126.075, 323.750],
  ["M9", 131.175, 306.250],
  ["M9", 131.175, 308.750],
  ["M9", 131.175, 311.250],
  ["M9", 131.175, 313.750],
  ["M9", 131.175, 316.250],
  ["M9", 131.175, 318.750],
  ["M9", 131.175, 321.250],
  ["M9", 131.175, 323.750],
  ["M9", 136.275, 306.250],
  ["M9", 136.275, 308.750],
  ["M9", 136.275, 311.250],
  ["M9", 136.275, 313.750],
  ["M9", 136.275, 316.250],
  ["M9", 136.275, 318.750],
  ["M9", 136.275, 321.250],
  ["M9", 136.275, 323.750],
  ["M9", 141.375, 306.250],
  ["M9", 141.375, 308.750],
  ["M9", 141.375, 311.250],
  ["M9", 141.375, 313.750],
  ["M9", 141.375, 316.250],
  ["M9", 141.375, 318.750],
  ["M9", 141.375, 321.250],
  ["M9", 141.375, 323.750],
  ["M9", 171.075, 1.250],
  ["M9", 171.075, 3.750],
  ["M9", 171.075, 6.250],
  ["M9", 171.075, 8.750],
  ["M9", 176.175, 1.250],
  ["M9", 176.175, 3.750],
  ["M9", 176.175, 6.250],
  ["M9", 176.175, 8.750],
  ["M9", 181.275, 1.250],
  ["M9", 181.275, 3.750],
  ["M9", 181.275, 6.250],
  ["M9", 181.275, 8.750],
  ["M9", 186.375, 1.250],
  ["M9", 186.375, 3.750],
  ["M9", 186.375, 6.250],
  ["M9", 186.375, 8.750],
  ["M9", 171.075, 81.250],
  ["M9", 171.075, 83.750],
  ["M9", 171.075, 86.250],
  ["M9", 171.075, 88.750],
  ["M9", 171.075, 91.250],
  ["M9", 171.075, 93.750],
  ["M9", 171.075, 96.250],
  ["M9", 171.075, 98.750],
  ["M9", 176.175, 81.250],
  ["M9", 176.175, 83.750],
  ["M9", 176.175, 86.250],
  ["M9", 176.175, 88.750],
  ["M9", 176.175, 91.250],
  ["M9", 176.175, 93.750],
  ["M9", 176.175, 96.250],
  ["M9", 176.175, 98.750],
  ["M9", 181.275, 81.250],
  ["M9", 181.275, 83.750],
  ["M9", 181.275, 86.250],
  ["M9", 181.275, 88.750],
  ["M9", 181.275, 91.250],
  ["M9", 181.275, 93.750],
  ["M9", 181.275, 96.250],
  ["M9", 181.275, 98.750],
  ["M9", 186.375, 81.250],
  ["M9", 186.375, 83.750],
  ["M9", 186.375, 86.250],
  ["M9", 186.375, 88.750],
  ["M9", 186.375, 91.250],
  ["M9", 186.375, 93.750],
  ["M9", 186.375, 96.250],
  ["M9", 186.375, 98.750],
  ["M9", 171.075, 171.250],
  ["M9", 171.075, 173.750],
  ["M9", 171.075, 176.250],
  ["M9", 171.075, 178.750],
  ["M9", 171.075, 181.250],
  ["M9", 171.075, 183.750],
  ["M9", 171.075, 186.250],
  ["M9", 171.075, 188.750],
  ["M9", 176.175, 171.250],
  ["M9", 176.175, 173.750],
  ["M9", 176.175, 176.250],
  ["M9", 176.175, 178.750],
  ["M9", 176.175, 181.250],
  ["M9", 176.175, 183.750],
  ["M9", 176.175, 186.250],
  ["M9", 176.175, 188.750],
  ["M9", 181.275, 171.250],
  ["M9", 181.275, 173.750],
  ["M9", 181.275, 176.250],
  ["M9", 181.275, 178.750],
  ["M9", 181.275, 181.250],
  ["M9", 181.275, 183.750],
  ["M9", 181.275, 186.250],
  ["M9", 181.275, 188.750],
  ["M9", 186.375, 171.250],
  ["M9", 186.375, 173.750],
  ["M9", 186.375, 176.250],
  ["M9", 186.375, 178.750],
  ["M9", 186.375, 181.250],
  ["M9", 186.375, 183.750],
  ["M9", 186.375, 186.250],
  ["M9", 186.375, 188.750],
  ["M9", 171.075, 261.250],
  ["M9", 171.075, 263.750],
  ["M9", 171.075, 266.250],
  ["M9", 171.075, 268.750],
  ["M9", 171.075, 271.250],
  ["M9", 171.075, 273.750],
  ["M9", 171.075, 276.250],
  ["M9", 171.075, 278.750],
  ["M9", 176.175, 261.250],
  ["M9", 176.175, 263.750],
  ["M9", 176.175, 266.250],
  ["M9", 176.175, 268.750],
  ["M9", 176.175, 271.250],
  ["M9", 176.175, 273.750],
  ["M9", 176.175, 276.250],
  ["M9", 176.175, 278.750],
  ["M9", 181.275, 261.250],
  ["M9", 181.275, 263.750],
  ["M9", 181.275, 266.250],
  ["M9", 181.275, 268.750],
  ["M9", 181.275, 271.250],
  ["M9", 181.275, 273.750],
  ["M9", 181.275, 276.250],
  ["M9", 181.275, 278.750],
  ["M9", 186.375, 261.250],
  ["M9", 186.375, 263.750],
  ["M9", 186.375, 266.250],
  ["M9", 186.375, 268.750],
  ["M9", 186.375, 271.250],
  ["M9", 186.375, 273.750],
  ["M9", 186.375, 276.250],
  ["M9", 186.375, 278.750],
  ["M9", 171.075, 351.250],
  ["M9", 171.075, 353.750],
  ["M9", 171.075, 356.250],
  ["M9", 171.075, 358.750],
  ["M9", 171.075, 361.250],
  ["M9", 171.075, 363.750],
  ["M9", 171.075, 366.250],
  ["M9", 171.075, 368.750],
  ["M9", 176.175, 351.250],
  ["M9", 176.175, 353.750],
  ["M9", 176.175, 356.250],
  ["M9", 176.175, 358.750],
  ["M9", 176.175, 361.250],
  ["M9", 176.175, 363.750],
  ["M9", 176.175, 366.250],
  ["M9", 176.175, 368.750],
  ["M9", 181.275, 351.250],
  ["M9", 181.275, 353.750],
  ["M9", 181.275, 356.250],
  ["M9", 181.275, 358.750],
  ["M9", 181.275, 361.250],
  ["M9", 181.275, 363.750],
  ["M9", 181.275, 366.250],
  ["M9", 181.275, 368.750],
  ["M9", 186.375, 351.250],
  ["M9", 186.375, 353.750],
  ["M9", 186.375, 356.250],
  ["M9", 186.375, 358.750],
  ["M9", 186.375, 361.250],
  ["M9", 186.375, 363.750],
  ["M9", 186.375, 366.250],
  ["M9", 186.375, 368.750]
]
sources.VSS = [
  ["M9", 8.925, 36.250],
  ["M9", 8.925, 38.750],
  ["M9", 8.925, 41.250],
  ["M9", 8.925, 43.750],
  ["M9", 8.925, 46.250],
  ["M9", 8.925, 48.750],
  ["M9", 8.925, 51.250],
  ["M9", 8.925, 53.750],
  ["M9", 8.925, 126.250],
  ["M9", 8.925, 128.750],
  ["M9", 8.925, 131.250],
  ["M9", 8.925, 133.750],
  ["M9", 8.925, 136.250],
  ["M9", 8.925, 138.750],
  ["M9", 8.925, 141.250],
  ["M9", 8.925, 143.750],
  ["M9", 8.925, 216.250],
  ["M9", 8.925, 218.750],
  ["M9", 8.925, 221.250],
  ["M9", 8.925, 223.750],
  ["M9", 8.925, 226.250],
  ["M9", 8.925, 228.750],
  ["M9", 8.925, 231.250],
  ["M9", 8.925, 233.750],
  ["M9", 8.925, 306.250],
  ["M9", 8.925, 308.750],
  ["M9", 8.925, 311.250],
  ["M9", 8.925, 313.750],
  ["M9", 8.925, 316.250],
  ["M9", 8.925, 318.750],
  ["M9", 8.925, 321.250],
  ["M9", 8.925, 323.750],
  ["M9", 38.625, 1.250],
  ["M9", 38.625, 3.750],
  ["M9", 38.625, 6.250],
  ["M9", 38.625, 8.750],
  ["M9", 43.725, 1.250],
  ["M9", 43.725, 3.750],
  ["M9", 43.725, 6.250],
  ["M9", 43.725, 8.750],
  ["M9", 48.825, 1.250],
  ["M9", 48.825, 3.750],
  ["M9", 48.825, 6.250],
  ["M9", 48.825, 8.750],
  ["M9", 53.925, 1.250],
  ["M9", 53.925, 3.750],
  ["M9", 53.925, 6.250],
  ["M9", 53.925, 8.750],
  ["M9", 38.625, 81.250],
  ["M9", 38.625, 83.750],
  ["M9", 38.625, 86.250],
  ["M9", 38.625, 88.750],
  ["M9", 38.625, 91.250],
  ["M9", 38.625, 93.750],
  ["M9", 38.625, 96.250],
  ["M9", 38.625, 98.750],
  ["M9", 43.725, 81.250],
  ["M9", 43.725, 83.750],
  ["M9", 43.725, 86.250],
  ["M9", 43.725, 88.750],
  ["M9", 43.725, 91.250],
  ["M9", 43.725, 93.750],
  ["M9", 43.725, 96.250],
  ["M9", 43.725, 98.750],
  ["M9", 48.825, 81.250],
  ["M9", 48.825, 83.750],
  ["M9", 48.825, 86.250],
  ["M9", 48.825, 88.750],
  ["M9", 48.825, 91.250],
  ["M9", 48.825, 93.750],
  ["M9", 48.825, 96.250],
  ["M9", 48.825, 98.750],
  ["M9", 53.925, 81.250],
  ["M9", 53.925, 83.750],
  ["M9", 53.925, 86.250],
  ["M9", 53.925, 88.750],
  ["M9", 53.925, 91.250],
  ["M9", 53.925, 93.750],
  ["M9", 53.925, 96.250],
  ["M9", 53.925, 98.750],
  ["M9", 38.625, 171.250],
  ["M9", 38.625, 173.750],
  ["M9", 38.625, 176.250],
  ["M9", 38.625, 178.750],
  ["M9", 38.625, 181.250],
  ["M9", 38.625, 183.750],
  ["M9", 38.625, 186.250],
  ["M9", 38.625, 188.750],
  ["M9", 43.725, 171.250],
  ["M9", 43.725, 173.750],
  ["M9", 43.725, 176.250],
  ["M9", 43.725, 178.750],
  ["M9", 43.725, 181.250],
  ["M9", 43.725, 183.750],
  ["M9", 43.725, 186.250],
  ["M9", 43.725, 188.750],
  ["M9", 48.825, 171.250],
  ["M9", 48.825, 173.750],
  ["M9", 48.825, 176.250],
  ["M9", 48.825, 178.750],
  ["M9", 48.825, 181.250],
  ["M9", 48.825, 183.750],
  ["M9", 48.825, 186.250],
  ["M9", 48.825, 188.750],
  ["M9", 53.925, 171.250],
  ["M9", 53.925, 173.750],
  ["M9", 53.925, 176.250],
  ["M9", 53.925, 178.750],
  ["M9", 53.925, 181.250],
  ["M9", 53.925, 183.750],
  ["M9", 53.925, 186.250],
  ["M9", 53.925, 188.750],
  ["M9", 38.625, 261.250],
  ["M9", 38.625, 263.750],
  ["M9", 38.625, 266.250],
  ["M9", 38.625, 268.750],
  ["M9", 38.625, 271.250],
  ["M9", 38.625, 273.750],
  ["M9", 38.625, 276.250],
  ["M9", 38.625, 278.750],
  ["M9", 43.725, 261.250],
  ["M9", 43.725, 263.750],
  ["M9", 43.725, 266.250],
  ["M9", 43.725, 268.750],
  ["M9", 43.725, 271.250],
  ["M9", 43.725, 273.750],
  ["M9", 43.725, 276.250],
  ["M9", 43.725, 278.750],
  ["M9", 48.825, 261.250],
  ["M9", 48.825, 263.750],
  ["M9", 48.825, 266.250],
  ["M9", 48.825, 268.750],
  ["M9", 48.825, 271.250],
  ["M9", 48.825, 273.750],
  ["M9", 48.825, 276.250],
  ["M9", 48.825, 278.750],
  ["M9", 53.925, 261.250],
  ["M9", 53.925, 263.750],
  ["M9", 53.925, 266.250],
  ["M9", 53.925, 268.750],
  ["M9", 53.925, 271.250],
  ["M9", 53.925, 273.750],
  ["M9", 53.925, 276.250],
  ["M9", 53.925, 278.750],
  ["M9", 38.625, 351.250],
  ["M9", 38.625, 353.750],
  ["M9", 38.625, 356.250],
  ["M9", 38.625, 358.750],
  ["M9", 38.625, 361.250],
  ["M9", 38.625, 363.750],
  ["M9", 38.625, 366.250],
  ["M9", 38.625, 368.750],
  ["M9", 43.725, 351.250],
  ["M9", 43.725, 353.750],
  ["M9", 43.725, 356.250],
  ["M9", 43.725, 358.750],
  ["M9", 43.725, 361.250],
  ["M9", 43.725, 363.750],
  ["M9", 43.725, 366.250],
  ["M9", 43.725, 368.750],
  ["M9", 48.825, 351.250],
  ["M9", 48.825, 353.750],
  ["M9", 48.825, 356.250],
  ["M9", 48.825, 358.750],
  ["M9", 48.825, 361.250],
  ["M9", 48.825, 363.750],
  ["M9", 48.825, 366.250],
  ["M9", 48.825, 368.750],
  ["M9", 53.925, 351.250],
  ["M9", 53.925, 353.750],
  ["M9", 53.925, 356.250],
  ["M9", 53.925, 358.750],
  ["M9", 53.925, 361.250],
  ["M9", 53.925, 363.750],
  ["M9", 53.925, 366.250],
  ["M9", 53.925, 368.750],
  ["M9", 83.625, 36.250],
  ["M9", 83.625, 38.750],
  ["M9", 83.625, 41.250],
  ["M9", 83.625, 43.750],
  ["M9", 83.625, 46.250],
  ["M9", 83.625, 48.750],
  ["M9", 83.625, 51.250],
  ["M9", 83.625, 53.750],
  ["M9", 88.725, 36.250],
  ["M9", 88.725, 38.750],
  ["M9", 88.725, 41.250],
  ["M9", 88.725, 43.750],
  ["M9", 88.725, 46.250],
  ["M9", 88.725, 48.750],
  ["M9", 88.725, 51.250],
  ["M9", 88.725, 53.750],
  ["M9", 93.825, 36.250],
  ["M9", 93.825, 38.750],
  ["M9", 93.825, 41.250],
  ["M9", 93.825, 43.750],
  ["M9", 93.825, 46.250],
  ["M9", 93.825, 48.750],
  ["M9", 93.825, 51.250],
  ["M9", 93.825, 53.750],
  ["M9", 98.925, 36.250],
  ["M9", 98.925, 38.750],
  ["M9", 98.925, 41.250],
  ["M9", 98.925, 43.750],
  ["M9", 98.925, 46.250],
  ["M9", 98.925, 48.750],
  ["M9", 98.925, 51.250],
  ["M9", 98.925, 53.750],
  ["M9", 83.625, 126.250],
  ["M9", 83.625, 128.750],
  ["M9", 83.625, 131.250],
  ["M9", 83.625, 133.750],
  ["M9", 83.625, 136.250],
  ["M9", 83.625, 138.750],
  ["M9", 83.625, 141.250],
  ["M9", 83.625, 143.750],
  ["M9", 88.725, 126.250],
  ["M9", 88.725, 128.750],
  ["M9", 88.725, 131.250],
  ["M9", 88.725, 133.750],
  ["M9", 88.725, 136.250],
  ["M9", 88.725, 138.750],
  ["M9", 88.725, 141.250],
  ["M9", 88.725, 143.750],
  ["M9", 93.825, 126.250],
  ["M9", 93.825, 128.750],
  ["M9", 93.825, 131.250],
  ["M9", 93.825, 133.750],
  ["M9", 93.825, 136.250],
  ["M9", 93.825, 138.750],
  ["M9", 93.825, 141.250],
  ["M9", 93.825, 143.750],
  ["M9", 98.925, 126.250],
  ["M9", 98.925, 128.750],
  ["M9", 98.925, 131.250],
  ["M9", 98.925, 133.750],
  ["M9", 98.925, 136.250],
  ["M9", 98.925, 138.750],
  ["M9", 98.925, 141.250],
  ["M9", 98.925, 143.750],
  ["M9", 83.625, 216.250],
  ["M9", 83.625, 218.750],
  ["M9", 83.625, 221.250],
  ["M9", 83.625, 223.750],
  ["M9", 83.625, 226.250],
  ["M9", 83.625, 228.750],
  ["M9", 83.625, 231.250],
  ["M9", 83.625, 233.750],
  ["M9", 88.725, 216.250],
  ["M9", 88.725, 218.750],
  ["M9", 88.725, 221.250],
  ["M9", 88.725, 223.750],
  ["M9", 88.725, 226.250],
  ["M9", 88.725, 228.750],
  ["M9", 88.725, 231.250],
  ["M9", 88.725, 233.750],
  ["M9", 93.825, 216.250],
  ["M9", 93.825, 218.750],
  ["M9", 93.825, 221.250],
  ["M9", 93.825, 223.750],
  ["M9", 93.825, 226.250],
  ["M9", 93.825, 228.750],
  ["M9", 93.825, 231.250],
  ["M9", 93.825, 233.750],
  ["M9", 98.925, 216.250],
  ["M9", 98.925, 218.750],
  ["M9", 98.925, 221.250],
  ["M9", 98.925, 223.750],
  ["M9", 98.925, 226.250],
  ["M9", 98.925, 228.750],
  ["M9", 98.925, 231.250],
  ["M9", 98.925, 233.750],
  ["M9", 83.625, 306.250],
  ["M9", 83.625, 308.750],
  ["M9", 83.625, 311.250],
  ["M9", 83.625, 313.750],
  ["M9", 83.625, 316.250],
  ["M9", 83.625, 318.750],
  ["M9", 83.625, 321.250],
  ["M9", 83.625, 323.750],
  ["M9", 88.725, 306.250],
  ["M9", 88.725, 308.750],
  ["M9", 88.725, 311.250],
  ["M9", 88.725, 313.750],
  ["M9", 88.725, 316.250],
  ["M9", 88.725, 318.750],
  ["M9", 88.725, 321.250],
  ["M9", 88.725, 323.750],
  ["M9", 93.825, 306.250],
  ["M9", 93.825, 308.750],
  ["M9", 93.825, 311.250],
  ["M9", 93.825, 313.750],
  ["M9", 93.825, 316.250],
  ["M9", 93.825, 318.750],
  ["M9", 93.825, 321.250],
  ["M9", 93.825, 323.750],
  ["M9", 98.925, 306.250],
  ["M9", 98.925, 308.750],
  ["M9", 98.925, 311.250],
  ["M9", 98.925, 313.750],
  ["M9", 98.925, 316.250],
  ["M9", 98.925, 318.750],
  ["M9", 98.925, 321.250],
  ["M9", 98.925, 323.750],
  ["M9", 128.625, 1.250],
  ["M9", 128.625, 3.750],
  ["M9", 128.625, 6.250],
  ["M9", 128.625, 8.750],
  ["M9", 133.725, 1.250],
  ["M9", 133.725, 3.750],
  ["M9", 133.725, 6.250],
  ["M9", 133.725, 8.750],
  ["M9", 138.825, 1.250],
  ["M9", 138.825, 3.750],
  ["M9", 138.825, 6.250],
  ["M9", 138.825, 8.750],
  ["M9", 143.925, 1.250],
  ["M9", 143.925, 3.750],
  ["M9", 143.925, 6.250],
  ["M9", 143.925, 8.750],
  ["M9", 128.625, 81.250],
  ["M9", 128.625, 83.750],
  ["M9", 128.625, 86.250],
  ["M9", 128.625, 88.750],
  ["M9", 128.625, 91.250],
  ["M9", 128.625, 93.750],
  ["M9", 128.625, 96.250],
  ["M9", 128.625, 98.750],
  ["M9", 133.725, 81.250],
  ["M9", 133.725, 83.750],
  ["M9", 133.725, 86.250],
  ["M9", 133.725, 88.750],
  ["M9", 133.725, 91.250],
  ["M9", 133.725, 93.750],
  ["M9", 133.725, 96.250],
  ["M9", 133.725, 98.750],
  ["M9", 138.825, 81.250],
  ["M9", 138.825, 83.750],
  ["M9", 138.825, 86.250],
  ["M9", 138.825, 88.750],
  ["M9", 138.825, 91.250],
  ["M9", 138.825, 93.750],
  ["M9", 138.825, 96.250],
  ["M9", 138.825, 98.750],
  ["M9", 143.925, 81.250],
  ["M9", 143.925, 83.750],
  ["M9", 143.925, 86.250],
  ["M9", 143.925, 88.750],
  ["M9", 143.925, 91.250],
  ["M9", 143.925, 93.750],
  ["M9", 143.925, 96.250],
  ["M9", 143.925, 98.750],
  ["M9", 128.625, 171.250],
  ["M9", 128.625, 173.750],
  ["M9", 128.625, 176.250],
  ["M9", 128.625, 178.750],
  ["M9", 128.625, 181.250],
  ["M9", 128.625, 183.750],
  ["M9", 128.625, 186.250],
  ["M9", 128.625, 188.750],
  ["M9", 133.725, 171.250],
  ["M9", 133.725, 173.750],
  ["M9", 133.725, 176.250],
  ["M9", 133.725, 178.750],
  ["M9", 133.725, 181.250],
  ["M9", 133.725, 183.750],
  ["M9", 133.725, 186.250],
  ["M9", 133.725, 188.750],
  ["M9", 138.825, 171.250],
  ["M9", 138.825, 173.750],
  ["M9", 138.825, 176.250],
  ["M9", 138.825, 178.750],
  ["M9", 138.825, 181.250],
  ["M9", 138.825, 183.750],
  ["M9", 138.825, 186.250],
  ["M9", 138.825, 188.750],
  ["M9", 143.925, 171.250],
  ["M9", 143.925, 173.750],
  ["M9", 143.925, 176.250],
  ["M9", 143.925, 178.750],
  ["M9", 143.925, 181.250],
  ["M9", 143.925, 183.750],
  ["M9", 143.925, 186.250],
  ["M9", 143.925, 188.750],
  ["M9", 128.625, 261.250],
  ["M9", 128.625, 263.750],
  ["M9", 128.625, 266.250],
  ["M9", 128.625, 268.750],
  ["M9", 128.625, 271.250],
  ["M9", 128.625, 273.750],
  ["M9", 128.625, 276.250],
  ["M9", 128.625, 278.750],
  ["M9", 133.725, 261.250],
  ["M9", 133.725, 263.750],
  ["M9", 133.725, 266.250],
  ["M9", 133.725, 268.750],
  ["M9", 133.725, 271.250],
  ["M9", 133.725, 273.750],
  ["M9", 133.725, 276.250],
  ["M9", 133.725, 278.750],
  ["M9", 138.825, 261.250],
  ["M9", 138.825, 263.750],
  ["M9", 138.825, 266.250],
  ["M9", 138.825, 268.750],
  ["M9", 138.825, 271.250],
  ["M9", 138.825, 273.750],
  ["M9", 138.825, 276.250],
  ["M9", 138.825, 278.750],
  ["M9", 143.925, 261.250],
  ["M9", 143.925, 263.750],
  ["M9", 143.925, 266.250],
  ["M9", 143.925, 268.750],
  ["M9", 143.925, 271.250],
  ["M9", 143.925, 273.750],
  ["M9", 143.925, 276.250],
  ["M9", 143.925, 278.750],
  ["M9", 128.625, 351.250],
  ["M9", 128.625, 353.750],
  ["M9", 128.625, 356.250],
  ["M9", 128.625, 358.750],
  ["M9", 128.625, 361.250],
  ["M9", 128.625, 363.750],
  ["M9", 128.625, 366.250],
  ["M9", 128.625, 368.750],
  ["M9", 133.725, 351.250],
  ["M9", 133.725, 353.750],
  ["M9", 133.725, 356.250],
  ["M9", 133.725, 358.750],
  ["M9", 133.725, 361.250],
  ["M9", 133.725, 363.750],
  ["M9", 133.725, 366.250],
  ["M9", 133.725, 368.750],
  ["M9", 138.825, 351.250],
  ["M9", 138.825, 353.750],
  ["M9", 138.825, 356.250],
  ["M9", 138.825, 358.750],
  ["M9", 138.825, 361.250],
  ["M9", 138.825, 363.750],
  ["M9", 138.825, 366.250],
  ["M9", 138.825, 368.750],
  ["M9", 143.925, 351.250],
  ["M9", 143.925, 353.750],
  ["M9", 143.925, 356.250],
  ["M9", 143.925, 358.750],
  ["M9", 143.925, 361.250],
  ["M9", 143.925, 363.750],
  ["M9", 143.925, 366.250],
  ["M9", 143.925, 368.750],
  ["M9", 173.625, 36.250],
  ["M9", 173.625, 38.750],
  ["M9", 173.625, 41.250],
  ["M9", 173.625, 43.750],
  ["M9", 173.625, 46.250],
  ["M9", 173.625, 48.750],
  ["M9", 173.625, 51.250],
  ["M9", 173.625, 53.750],
  ["M9", 178.725, 36.250],
  ["M9", 178.725, 38.750],
  ["M9", 178.725, 41.250],
  ["M9", 178.725, 43.750],
  ["M9", 178.725, 46.250],
  ["M9", 178.725, 48.750],
  ["M9", 178.725, 51.250],
  ["M9", 178.725, 53.750],
  ["M9", 183.825, 36.250],
  ["M9", 183.825, 38.750],
  ["M9", 183.825, 41.250],
  ["M9", 183.825, 43.750],
  ["M9", 183.825, 46.250],
  ["M9", 183.825, 48.750],
  ["M9", 183.825, 51.250],
  ["M9", 183.825, 53.750],
  ["M9", 188.925, 36.250],
  ["M9", 188.925, 38.750],
  ["M9", 188.925, 41.250],
  ["M9", 188.925, 43.750],
  ["M9", 188.925, 46.250],
  ["M9", 188.925, 48.750],
  ["M9", 188.925, 51.250],
  ["M9", 188.925, 53.750],
  ["M9", 173.625, 126.250],
  ["M9", 173.625, 128.750],
  ["M9", 173.625, 131.250],
  ["M9", 173.625, 133.750],
  ["M9", 173.625, 136.250],
  ["M9", 173.625, 138.750],
  ["M9", 173.625, 141.250],
  ["M9", 173.625, 143.750],
  ["M9", 178.725, 126.250],
  ["M9", 178.725, 128.750],
  ["M9", 178.725, 131.250],
  ["M9", 178.725, 133.750],
  ["M9", 178.725, 136.250],
  ["M9", 178.725, 138.750],
  ["M9", 178.725, 141.250],
  ["M9", 178.725, 143.750],
  ["M9", 183.825, 126.250],
  ["M9", 183.825, 128.750],
  ["M9", 183.825, 131.250],
  ["M9", 183.825, 133.750],
  ["M9", 183.825, 136.250],
  ["M9", 183.825, 138.750],
  ["M9", 183.825, 141.250],
  ["M9", 183.825, 143.750],
  ["M9", 188.925, 126.250],
  ["M9", 188.925, 128.750],
  ["M9", 188.925, 131.250],
  ["M9", 188.925, 133.750],
  ["M9", 188.925, 136.250],
  ["M9", 188.925, 138.750],
  ["M9", 188.925, 141.250],
  ["M9", 188.925, 143.750],
  ["M9", 173.625, 216.250],
  ["M9", 173.625, 218.750],
  ["M9", 173.625, 221.250],
  ["M9", 173.625, 223.750],
  ["M9", 173.625, 226.250],
  ["M9", 173.625, 228.750],
  ["M9", 173.625, 231.250],
  ["M9", 173.625, 233.750],
  ["M9", 178.725, 216.250],
  ["M9", 178.725, 218.750],
  ["M9", 178.725, 221.250],
  ["M9", 178.725, 223.750],
  ["M9", 178.725, 226.250],
  ["M9", 178.725, 228.750],
  ["M9", 178.725, 231.250],
  ["M9", 178.725, 233.750],
  ["M9", 183.825, 216.250],
  ["M9", 183.825, 218.750],
  ["M9", 183.825, 221.250],
  ["M9", 183.825, 223.750],
  ["M9", 183.825, 226.250],
  ["M9", 183.825, 228.750],
  ["M9", 183.825, 231.250],
  ["M9", 183.825, 233.750],
  ["M9", 188.925, 216.250],
  ["M9", 188.925, 218.750],
  ["M9", 188.925, 221.250],
  ["M9", 188.925, 223.750],
  ["M9", 188.925, 226.250],
  ["M9", 188.925, 228.750],
  ["M9", 188.925, 231.250],
  ["M9", 188.925, 233.750],
  ["M9", 173.625, 306.250],
  ["M9", 173.625, 308.750],
  ["M9", 173.625, 311.250],
  ["M9", 173.625, 313.750],
  ["M9", 173.625, 316.250],
  ["M9", 173.625, 318.750],
  ["M9", 173.625, 321.250],
  ["M9", 173.625, 323.750],
  ["M9", 178.725, 306.250],
  ["M9", 178.725, 308.750],
  ["M9", 178.725, 311.250],
  ["M9", 178.725, 313.750],
  ["M9", 178.725, 316.250],
  ["M9", 178.725, 318.750],
  ["M9", 178.725, 321.250],
  ["M9", 178.725, 323.750],
  ["M9", 183.825, 306.250],
  ["M9", 183.825, 308.750],
  ["M9", 183.825, 311.250],
  ["M9", 183.825, 313.750],
  ["M9", 183.825, 316.250],
  ["M9", 183.825, 318.750],
  ["M9", 183.825, 321.250],
  ["M9", 183.825, 323.750],
  ["M9", 188.925, 306.250],
  ["M9", 188.925, 308.750],
  ["M9", 188.925, 311.250],
  ["M9", 188.925, 313.750],
  ["M9", 188.925, 316.250],
  ["M9", 188.925, 318.750],
  ["M9", 188.925, 321.250],
  ["M9", 188.925, 323.750]
]
