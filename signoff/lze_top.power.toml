# Written by flow/scripts/bump_sources.tcl: bumps of each rail on a 43.2 um grid
[power]
sources.VDD = [["M9", 7.140, 13.600], ["M9", 7.140, 17.600], ["M9", 7.140, 21.600], ["M9", 7.140, 25.600], ["M9", 7.140, 29.600], ["M9", 7.140, 56.800], ["M9", 7.140, 60.800], ["M9", 7.140, 64.800], ["M9", 7.140, 68.800], ["M9", 7.140, 72.800], ["M9", 7.140, 100.000], ["M9", 7.140, 104.000], ["M9", 7.140, 108.000], ["M9", 7.140, 112.000], ["M9", 7.140, 116.000], ["M9", 7.140, 143.200], ["M9", 7.140, 147.200], ["M9", 7.140, 151.200], ["M9", 7.140, 155.200], ["M9", 7.140, 159.200], ["M9", 7.140, 186.400], ["M9", 7.140, 190.400], ["M9", 7.140, 194.400], ["M9", 7.140, 198.400], ["M9", 7.140, 202.400], ["M9", 7.140, 229.600], ["M9", 7.140, 233.600], ["M9", 7.140, 237.600], ["M9", 7.140, 241.600], ["M9", 7.140, 245.600], ["M9", 7.140, 272.800], ["M9", 7.140, 276.800], ["M9", 7.140, 280.800], ["M9", 7.140, 284.800], ["M9", 7.140, 288.800], ["M9", 7.140, 316.000], ["M9", 7.140, 320.000], ["M9", 7.140, 324.000], ["M9", 7.140, 328.000], ["M9", 7.140, 332.000], ["M9", 7.140, 359.200], ["M9", 7.140, 363.200], ["M9", 7.140, 367.200], ["M9", 7.140, 371.200], ["M9", 7.140, 375.200], ["M9", 50.340, 13.600], ["M9", 50.340, 17.600], ["M9", 50.340, 21.600], ["M9", 50.340, 25.600], ["M9", 50.340, 29.600], ["M9", 50.340, 56.800], ["M9", 50.340, 60.800], ["M9", 50.340, 64.800], ["M9", 50.340, 68.800], ["M9", 50.340, 72.800], ["M9", 50.340, 100.000], ["M9", 50.340, 104.000], ["M9", 50.340, 108.000], ["M9", 50.340, 112.000], ["M9", 50.340, 116.000], ["M9", 50.340, 143.200], ["M9", 50.340, 147.200], ["M9", 50.340, 151.200], ["M9", 50.340, 155.200], ["M9", 50.340, 159.200], ["M9", 50.340, 186.400], ["M9", 50.340, 190.400], ["M9", 50.340, 194.400], ["M9", 50.340, 198.400], ["M9", 50.340, 202.400], ["M9", 50.340, 229.600], ["M9", 50.340, 233.600], ["M9", 50.340, 237.600], ["M9", 50.340, 241.600], ["M9", 50.340, 245.600], ["M9", 50.340, 272.800], ["M9", 50.340, 276.800], ["M9", 50.340, 280.800], ["M9", 50.340, 284.800], ["M9", 50.340, 288.800], ["M9", 50.340, 316.000], ["M9", 50.340, 320.000], ["M9", 50.340, 324.000], ["M9", 50.340, 328.000], ["M9", 50.340, 332.000], ["M9", 50.340, 359.200], ["M9", 50.340, 363.200], ["M9", 50.340, 367.200], ["M9", 50.340, 371.200], ["M9", 50.340, 375.200], ["M9", 93.540, 13.600], ["M9", 93.540, 17.600], ["M9", 93.540, 21.600], ["M9", 93.540, 25.600], ["M9", 93.540, 29.600], ["M9", 93.540, 56.800], ["M9", 93.540, 60.800], ["M9", 93.540, 64.800], ["M9", 93.540, 68.800], ["M9", 93.540, 72.800], ["M9", 93.540, 100.000], ["M9", 93.540, 104.000], ["M9", 93.540, 108.000], ["M9", 93.540, 112.000], ["M9", 93.540, 116.000], ["M9", 93.540, 143.200], ["M9", 93.540, 147.200], ["M9", 93.540, 151.200], ["M9", 93.540, 155.200], ["M9", 93.540, 159.200], ["M9", 93.540, 186.400], ["M9", 93.540, 190.400], ["M9", 93.540, 194.400], ["M9", 93.540, 198.400], ["M9", 93.540, 202.400], ["M9", 93.540, 229.600], ["M9", 93.540, 233.600], ["M9", 93.540, 237.600], ["M9", 93.540, 241.600], ["M9", 93.540, 245.600], ["M9", 93.540, 272.800], ["M9", 93.540, 276.800], ["M9", 93.540, 280.800], ["M9", 93.540, 284.800], ["M9", 93.540, 288.800], ["M9", 93.540, 316.000], ["M9", 93.540, 320.000], ["M9", 93.540, 324.000], ["M9", 93.540, 328.000], ["M9", 93.540, 332.000], ["M9", 93.540, 359.200], ["M9", 93.540, 363.200], ["M9", 93.540, 367.200], ["M9", 93.540, 371.200], ["M9", 93.540, 375.200], ["M9", 136.740, 13.600], ["M9", 136.740, 17.600], ["M9", 136.740, 21.600], ["M9", 136.740, 25.600], ["M9", 136.740, 29.600], ["M9", 136.740, 56.800], ["M9", 136.740, 60.800], ["M9", 136.740, 64.800], ["M9", 136.740, 68.800], ["M9", 136.740, 72.800], ["M9", 136.740, 100.000], ["M9", 136.740, 104.000], ["M9", 136.740, 108.000], ["M9", 136.740, 112.000], ["M9", 136.740, 116.000], ["M9", 136.740, 143.200], ["M9", 136.740, 147.200], ["M9", 136.740, 151.200], ["M9", 136.740, 155.200], ["M9", 136.740, 159.200], ["M9", 136.740, 186.400], ["M9", 136.740, 190.400], ["M9", 136.740, 194.400], ["M9", 136.740, 198.400], ["M9", 136.740, 202.400], ["M9", 136.740, 229.600], ["M9", 136.740, 233.600], ["M9", 136.740, 237.600], ["M9", 136.740, 241.600], ["M9", 136.740, 245.600], ["M9", 136.740, 272.800], ["M9", 136.740, 276.800], ["M9", 136.740, 280.800], ["M9", 136.740, 284.800], ["M9", 136.740, 288.800], ["M9", 136.740, 316.000], ["M9", 136.740, 320.000], ["M9", 136.740, 324.000], ["M9", 136.740, 328.000], ["M9", 136.740, 332.000], ["M9", 136.740, 359.200], ["M9", 136.740, 363.200], ["M9", 136.740, 367.200], ["M9", 136.740, 371.200], ["M9", 136.740, 375.200], ["M9", 179.940, 13.600], ["M9", 179.940, 17.600], ["M9", 179.940, 21.600], ["M9", 179.940, 25.600], ["M9", 179.940, 29.600], ["M9", 179.940, 56.800], ["M9", 179.940, 60.800], ["M9", 179.940, 64.800], ["M9", 179.940, 68.800], ["M9", 179.940, 72.800], ["M9", 179.940, 100.000], ["M9", 179.940, 104.000], ["M9", 179.940, 108.000], ["M9", 179.940, 112.000], ["M9", 179.940, 116.000], ["M9", 179.940, 143.200], ["M9", 179.940, 147.200], ["M9", 179.940, 151.200], ["M9", 179.940, 155.200], ["M9", 179.940, 159.200], ["M9", 179.940, 186.400], ["M9", 179.940, 190.400], ["M9", 179.940, 194.400], ["M9", 179.940, 198.400], ["M9", 179.940, 202.400], ["M9", 179.940, 229.600], ["M9", 179.940, 233.600], ["M9", 179.940, 237.600], ["M9", 179.940, 241.600], ["M9", 179.940, 245.600], ["M9", 179.940, 272.800], ["M9", 179.940, 276.800], ["M9", 179.940, 280.800], ["M9", 179.940, 284.800], ["M9", 179.940, 288.800], ["M9", 179.940, 316.000], ["M9", 179.940, 320.000], ["M9", 179.940, 324.000], ["M9", 179.940, 328.000], ["M9", 179.940, 332.000], ["M9", 179.940, 359.200], ["M9", 179.940, 363.200], ["M9", 179.940, 367.200], ["M9", 179.940, 371.200], ["M9", 179.940, 375.200], ["M9", 223.140, 13.600], ["M9", 223.140, 17.600], ["M9", 223.140, 21.600], ["M9", 223.140, 25.600], ["M9", 223.140, 29.600], ["M9", 223.140, 56.800], ["M9", 223.140, 60.800], ["M9", 223.140, 64.800], ["M9", 223.140, 68.800], ["M9", 223.140, 72.800], ["M9", 223.140, 100.000], ["M9", 223.140, 104.000], ["M9", 223.140, 108.000], ["M9", 223.140, 112.000], ["M9", 223.140, 116.000], ["M9", 223.140, 143.200], ["M9", 223.140, 147.200], ["M9", 223.140, 151.200], ["M9", 223.140, 155.200], ["M9", 223.140, 159.200], ["M9", 223.140, 186.400], ["M9", 223.140, 190.400], ["M9", 223.140, 194.400], ["M9", 223.140, 198.400], ["M9", 223.140, 202.400], ["M9", 223.140, 229.600], ["M9", 223.140, 233.600], ["M9", 223.140, 237.600], ["M9", 223.140, 241.600], ["M9", 223.140, 245.600], ["M9", 223.140, 272.800], ["M9", 223.140, 276.800], ["M9", 223.140, 280.800], ["M9", 223.140, 284.800], ["M9", 223.140, 288.800], ["M9", 223.140, 316.000], ["M9", 223.140, 320.000], ["M9", 223.140, 324.000], ["M9", 223.140, 328.000], ["M9", 223.140, 332.000], ["M9", 223.140, 359.200], ["M9", 223.140, 363.200], ["M9", 223.140, 367.200], ["M9", 223.140, 371.200], ["M9", 223.140, 375.200], ["M9", 266.340, 13.600], ["M9", 266.340, 17.600], ["M9", 266.340, 21.600], ["M9", 266.340, 25.600], ["M9", 266.340, 29.600], ["M9", 266.340, 56.800], ["M9", 266.340, 60.800], ["M9", 266.340, 64.800], ["M9", 266.340, 68.800], ["M9", 266.340, 72.800], ["M9", 266.340, 100.000], ["M9", 266.340, 104.000], ["M9", 266.340, 108.000], ["M9", 266.340, 112.000], ["M9", 266.340, 116.000], ["M9", 266.340, 143.200], ["M9", 266.340, 147.200], ["M9", 266.340, 151.200], ["M9", 266.340, 155.200], ["M9", 266.340, 159.200], ["M9", 266.340, 186.400], ["M9", 266.340, 190.400], ["M9", 266.340, 194.400], ["M9", 266.340, 198.400], ["M9", 266.340, 202.400], ["M9", 266.340, 229.600], ["M9", 266.340, 233.600], ["M9", 266.340, 237.600], ["M9", 266.340, 241.600], ["M9", 266.340, 245.600], ["M9", 266.340, 272.800], ["M9", 266.340, 276.800], ["M9", 266.340, 280.800], ["M9", 266.340, 284.800], ["M9", 266.340, 288.800], ["M9", 266.340, 316.000], ["M9", 266.340, 320.000], ["M9", 266.340, 324.000], ["M9", 266.340, 328.000], ["M9", 266.340, 332.000], ["M9", 266.340, 359.200], ["M9", 266.340, 363.200], ["M9", 266.340, 367.200], ["M9", 266.340, 371.200], ["M9", 266.340, 375.200], ["M9", 309.540, 13.600], ["M9", 309.540, 17.600], ["M9", 309.540, 21.600], ["M9", 309.540, 25.600], ["M9", 309.540, 29.600], ["M9", 309.540, 56.800], ["M9", 309.540, 60.800], ["M9", 309.540, 64.800], ["M9", 309.540, 68.800], ["M9", 309.540, 72.800], ["M9", 309.540, 100.000], ["M9", 309.540, 104.000], ["M9", 309.540, 108.000], ["M9", 309.540, 112.000], ["M9", 309.540, 116.000], ["M9", 309.540, 143.200], ["M9", 309.540, 147.200], ["M9", 309.540, 151.200], ["M9", 309.540, 155.200], ["M9", 309.540, 159.200], ["M9", 309.540, 186.400], ["M9", 309.540, 190.400], ["M9", 309.540, 194.400], ["M9", 309.540, 198.400], ["M9", 309.540, 202.400], ["M9", 309.540, 229.600], ["M9", 309.540, 233.600], ["M9", 309.540, 237.600], ["M9", 309.540, 241.600], ["M9", 309.540, 245.600], ["M9", 309.540, 272.800], ["M9", 309.540, 276.800], ["M9", 309.540, 280.800], ["M9", 309.540, 284.800], ["M9", 309.540, 288.800], ["M9", 309.540, 316.000], ["M9", 309.540, 320.000], ["M9", 309.540, 324.000], ["M9", 309.540, 328.000], ["M9", 309.540, 332.000], ["M9", 309.540, 359.200], ["M9", 309.540, 363.200], ["M9", 309.540, 367.200], ["M9", 309.540, 371.200], ["M9", 309.540, 375.200], ["M9", 352.740, 13.600], ["M9", 352.740, 17.600], ["M9", 352.740, 21.600], ["M9", 352.740, 25.600], ["M9", 352.740, 29.600], ["M9", 352.740, 56.800], ["M9", 352.740, 60.800], ["M9", 352.740, 64.800], ["M9", 352.740, 68.800], ["M9", 352.740, 72.800], ["M9", 352.740, 100.000], ["M9", 352.740, 104.000], ["M9", 352.740, 108.000], ["M9", 352.740, 112.000], ["M9", 352.740, 116.000], ["M9", 352.740, 143.200], ["M9", 352.740, 147.200], ["M9", 352.740, 151.200], ["M9", 352.740, 155.200], ["M9", 352.740, 159.200], ["M9", 352.740, 186.400], ["M9", 352.740, 190.400], ["M9", 352.740, 194.400], ["M9", 352.740, 198.400], ["M9", 352.740, 202.400], ["M9", 352.740, 229.600], ["M9", 352.740, 233.600], ["M9", 352.740, 237.600], ["M9", 352.740, 241.600], ["M9", 352.740, 245.600], ["M9", 352.740, 272.800], ["M9", 352.740, 276.800], ["M9", 352.740, 280.800], ["M9", 352.740, 284.800], ["M9", 352.740, 288.800], ["M9", 352.740, 316.000], ["M9", 352.740, 320.000], ["M9", 352.740, 324.000], ["M9", 352.740, 328.000], ["M9", 352.740, 332.000], ["M9", 352.740, 359.200], ["M9", 352.740, 363.200], ["M9", 352.740, 367.200], ["M9", 352.740, 371.200], ["M9", 352.740, 375.200], ["M9", 395.940, 13.600], ["M9", 395.940, 17.600], ["M9", 395.940, 21.600], ["M9", 395.940, 25.600], ["M9", 395.940, 29.600], ["M9", 395.940, 56.800], ["M9", 395.940, 60.800], ["M9", 395.940, 64.800], ["M9", 395.940, 68.800], ["M9", 395.940, 72.800], ["M9", 395.940, 100.000], ["M9", 395.940, 104.000], ["M9", 395.940, 108.000], ["M9", 395.940, 112.000], ["M9", 395.940, 116.000], ["M9", 395.940, 143.200], ["M9", 395.940, 147.200], ["M9", 395.940, 151.200], ["M9", 395.940, 155.200], ["M9", 395.940, 159.200], ["M9", 395.940, 186.400], ["M9", 395.940, 190.400], ["M9", 395.940, 194.400], ["M9", 395.940, 198.400], ["M9", 395.940, 202.400], ["M9", 395.940, 229.600], ["M9", 395.940, 233.600], ["M9", 395.940, 237.600], ["M9", 395.940, 241.600], ["M9", 395.940, 245.600], ["M9", 395.940, 272.800], ["M9", 395.940, 276.800], ["M9", 395.940, 280.800], ["M9", 395.940, 284.800], ["M9", 395.940, 288.800], ["M9", 395.940, 316.000], ["M9", 395.940, 320.000], ["M9", 395.940, 324.000], ["M9", 395.940, 328.000], ["M9", 395.940, 332.000], ["M9", 395.940, 359.200], ["M9", 395.940, 363.200], ["M9", 395.940, 367.200], ["M9", 395.940, 371.200], ["M9", 395.940, 375.200], ["M9", 439.140, 13.600], ["M9", 439.140, 17.600], ["M9", 439.140, 21.600], ["M9", 439.140, 25.600], ["M9", 439.140, 29.600], ["M9", 439.140, 56.800], ["M9", 439.140, 60.800], ["M9", 439.140, 64.800], ["M9", 439.140, 68.800], ["M9", 439.140, 72.800], ["M9", 439.140, 100.000], ["M9", 439.140, 104.000], ["M9", 439.140, 108.000], ["M9", 439.140, 112.000], ["M9", 439.140, 116.000], ["M9", 439.140, 143.200], ["M9", 439.140, 147.200], ["M9", 439.140, 151.200], ["M9", 439.140, 155.200], ["M9", 439.140, 159.200], ["M9", 439.140, 186.400], ["M9", 439.140, 190.400], ["M9", 439.140, 194.400], ["M9", 439.140, 198.400], ["M9", 439.140, 202.400], ["M9", 439.140, 229.600], ["M9", 439.140, 233.600], ["M9", 439.140, 237.600], ["M9", 439.140, 241.600], ["M9", 439.140, 245.600], ["M9", 482.340, 13.600], ["M9", 482.340, 17.600], ["M9", 482.340, 21.600], ["M9", 482.340, 25.600], ["M9", 482.340, 29.600], ["M9", 482.340, 56.800], ["M9", 482.340, 60.800], ["M9", 482.340, 64.800], ["M9", 482.340, 68.800], ["M9", 482.340, 72.800], ["M9", 482.340, 100.000], ["M9", 482.340, 104.000], ["M9", 482.340, 108.000], ["M9", 482.340, 112.000], ["M9", 482.340, 116.000], ["M9", 482.340, 143.200], ["M9", 482.340, 147.200], ["M9", 482.340, 151.200], ["M9", 482.340, 155.200], ["M9", 482.340, 159.200], ["M9", 482.340, 186.400], ["M9", 482.340, 190.400], ["M9", 482.340, 194.400], ["M9", 482.340, 198.400], ["M9", 482.340, 202.400], ["M9", 482.340, 229.600], ["M9", 482.340, 233.600], ["M9", 482.340, 237.600], ["M9", 482.340, 241.600], ["M9", 482.340, 245.600], ["M9", 525.540, 13.600], ["M9", 525.540, 17.600], ["M9", 525.540, 21.600], ["M9", 525.540, 25.600], ["M9", 525.540, 29.600], ["M9", 525.540, 56.800], ["M9", 525.540, 60.800], ["M9", 525.540, 64.800], ["M9", 525.540, 68.800], ["M9", 525.540, 72.800], ["M9", 525.540, 100.000], ["M9", 525.540, 104.000], ["M9", 525.540, 108.000], ["M9", 525.540, 112.000], ["M9", 525.540, 116.000], ["M9", 525.540, 143.200], ["M9", 525.540, 147.200], ["M9", 525.540, 151.200], ["M9", 525.540, 155.200], ["M9", 525.540, 159.200], ["M9", 525.540, 186.400], ["M9", 525.540, 190.400], ["M9", 525.540, 194.400], ["M9", 525.540, 198.400], ["M9", 525.540, 202.400], ["M9", 525.540, 229.600], ["M9", 525.540, 233.600], ["M9", 525.540, 237.600], ["M9", 525.540, 241.600], ["M9", 525.540, 245.600], ["M9", 568.740, 13.600], ["M9", 568.740, 17.600], ["M9", 568.740, 21.600], ["M9", 568.740, 25.600], ["M9", 568.740, 29.600], ["M9", 568.740, 56.800], ["M9", 568.740, 60.800], ["M9", 568.740, 64.800], ["M9", 568.740, 68.800], ["M9", 568.740, 72.800], ["M9", 568.740, 100.000], ["M9", 568.740, 104.000], ["M9", 568.740, 108.000], ["M9", 568.740, 112.000], ["M9", 568.740, 116.000], ["M9", 568.740, 143.200], ["M9", 568.740, 147.200], ["M9", 568.740, 151.200], ["M9", 568.740, 155.200], ["M9", 568.740, 159.200], ["M9", 568.740, 186.400], ["M9", 568.740, 190.400], ["M9", 568.740, 194.400], ["M9", 568.740, 198.400], ["M9", 568.740, 202.400], ["M9", 568.740, 229.600], ["M9", 568.740, 233.600], ["M9", 568.740, 237.600], ["M9", 568.740, 241.600], ["M9", 568.740, 245.600], ["M9", 611.940, 13.600], ["M9", 611.940, 17.600], ["M9", 611.940, 21.600], ["M9", 611.940, 25.600], ["M9", 611.940, 29.600], ["M9", 611.940, 56.800], ["M9", 611.940, 60.800], ["M9", 611.940, 64.800], ["M9", 611.940, 68.800], ["M9", 611.940, 72.800], ["M9", 611.940, 100.000], ["M9", 611.940, 104.000], ["M9", 611.940, 108.000], ["M9", 611.940, 112.000], ["M9", 611.940, 116.000], ["M9", 611.940, 143.200], ["M9", 611.940, 147.200], ["M9", 611.940, 151.200], ["M9", 611.940, 155.200], ["M9", 611.940, 159.200], ["M9", 611.940, 186.400], ["M9", 611.940, 190.400], ["M9", 611.940, 194.400], ["M9", 611.940, 198.400], ["M9", 611.940, 202.400], ["M9", 611.940, 229.600], ["M9", 611.940, 233.600], ["M9", 611.940, 237.600], ["M9", 611.940, 241.600], ["M9", 611.940, 245.600], ["M9", 655.140, 13.600], ["M9", 655.140, 17.600], ["M9", 655.140, 21.600], ["M9", 655.140, 25.600], ["M9", 655.140, 29.600], ["M9", 655.140, 56.800], ["M9", 655.140, 60.800], ["M9", 655.140, 64.800], ["M9", 655.140, 68.800], ["M9", 655.140, 72.800], ["M9", 655.140, 100.000], ["M9", 655.140, 104.000], ["M9", 655.140, 108.000], ["M9", 655.140, 112.000], ["M9", 655.140, 116.000], ["M9", 655.140, 143.200], ["M9", 655.140, 147.200], ["M9", 655.140, 151.200], ["M9", 655.140, 155.200], ["M9", 655.140, 159.200], ["M9", 655.140, 186.400], ["M9", 655.140, 190.400], ["M9", 655.140, 194.400], ["M9", 655.140, 198.400], ["M9", 655.140, 202.400], ["M9", 655.140, 229.600], ["M9", 655.140, 233.600], ["M9", 655.140, 237.600], ["M9", 655.140, 241.600], ["M9", 655.140, 245.600]]
sources.VSS = [["M9", 26.140, 13.600], ["M9", 26.140, 17.600], ["M9", 26.140, 21.600], ["M9", 26.140, 25.600], ["M9", 26.140, 29.600], ["M9", 26.140, 56.800], ["M9", 26.140, 60.800], ["M9", 26.140, 64.800], ["M9", 26.140, 68.800], ["M9", 26.140, 72.800], ["M9", 26.140, 100.000], ["M9", 26.140, 104.000], ["M9", 26.140, 108.000], ["M9", 26.140, 112.000], ["M9", 26.140, 116.000], ["M9", 26.140, 143.200], ["M9", 26.140, 147.200], ["M9", 26.140, 151.200], ["M9", 26.140, 155.200], ["M9", 26.140, 159.200], ["M9", 26.140, 186.400], ["M9", 26.140, 190.400], ["M9", 26.140, 194.400], ["M9", 26.140, 198.400], ["M9", 26.140, 202.400], ["M9", 26.140, 229.600], ["M9", 26.140, 233.600], ["M9", 26.140, 237.600], ["M9", 26.140, 241.600], ["M9", 26.140, 245.600], ["M9", 26.140, 272.800], ["M9", 26.140, 276.800], ["M9", 26.140, 280.800], ["M9", 26.140, 284.800], ["M9", 26.140, 288.800], ["M9", 26.140, 316.000], ["M9", 26.140, 320.000], ["M9", 26.140, 324.000], ["M9", 26.140, 328.000], ["M9", 26.140, 332.000], ["M9", 26.140, 359.200], ["M9", 26.140, 363.200], ["M9", 26.140, 367.200], ["M9", 26.140, 371.200], ["M9", 26.140, 375.200], ["M9", 69.340, 13.600], ["M9", 69.340, 17.600], ["M9", 69.340, 21.600], ["M9", 69.340, 25.600], ["M9", 69.340, 29.600], ["M9", 69.340, 56.800], ["M9", 69.340, 60.800], ["M9", 69.340, 64.800], ["M9", 69.340, 68.800], ["M9", 69.340, 72.800], ["M9", 69.340, 100.000], ["M9", 69.340, 104.000], ["M9", 69.340, 108.000], ["M9", 69.340, 112.000], ["M9", 69.340, 116.000], ["M9", 69.340, 143.200], ["M9", 69.340, 147.200], ["M9", 69.340, 151.200], ["M9", 69.340, 155.200], ["M9", 69.340, 159.200], ["M9", 69.340, 186.400], ["M9", 69.340, 190.400], ["M9", 69.340, 194.400], ["M9", 69.340, 198.400], ["M9", 69.340, 202.400], ["M9", 69.340, 229.600], ["M9", 69.340, 233.600], ["M9", 69.340, 237.600], ["M9", 69.340, 241.600], ["M9", 69.340, 245.600], ["M9", 69.340, 272.800], ["M9", 69.340, 276.800], ["M9", 69.340, 280.800], ["M9", 69.340, 284.800], ["M9", 69.340, 288.800], ["M9", 69.340, 316.000], ["M9", 69.340, 320.000], ["M9", 69.340, 324.000], ["M9", 69.340, 328.000], ["M9", 69.340, 332.000], ["M9", 69.340, 359.200], ["M9", 69.340, 363.200], ["M9", 69.340, 367.200], ["M9", 69.340, 371.200], ["M9", 69.340, 375.200], ["M9", 112.540, 13.600], ["M9", 112.540, 17.600], ["M9", 112.540, 21.600], ["M9", 112.540, 25.600], ["M9", 112.540, 29.600], ["M9", 112.540, 56.800], ["M9", 112.540, 60.800], ["M9", 112.540, 64.800], ["M9", 112.540, 68.800], ["M9", 112.540, 72.800], ["M9", 112.540, 100.000], ["M9", 112.540, 104.000], ["M9", 112.540, 108.000], ["M9", 112.540, 112.000], ["M9", 112.540, 116.000], ["M9", 112.540, 143.200], ["M9", 112.540, 147.200], ["M9", 112.540, 151.200], ["M9", 112.540, 155.200], ["M9", 112.540, 159.200], ["M9", 112.540, 186.400], ["M9", 112.540, 190.400], ["M9", 112.540, 194.400], ["M9", 112.540, 198.400], ["M9", 112.540, 202.400], ["M9", 112.540, 229.600], ["M9", 112.540, 233.600], ["M9", 112.540, 237.600], ["M9", 112.540, 241.600], ["M9", 112.540, 245.600], ["M9", 112.540, 272.800], ["M9", 112.540, 276.800], ["M9", 112.540, 280.800], ["M9", 112.540, 284.800], ["M9", 112.540, 288.800], ["M9", 112.540, 316.000], ["M9", 112.540, 320.000], ["M9", 112.540, 324.000], ["M9", 112.540, 328.000], ["M9", 112.540, 332.000], ["M9", 112.540, 359.200], ["M9", 112.540, 363.200], ["M9", 112.540, 367.200], ["M9", 112.540, 371.200], ["M9", 112.540, 375.200], ["M9", 155.740, 13.600], ["M9", 155.740, 17.600], ["M9", 155.740, 21.600], ["M9", 155.740, 25.600], ["M9", 155.740, 29.600], ["M9", 155.740, 56.800], ["M9", 155.740, 60.800], ["M9", 155.740, 64.800], ["M9", 155.740, 68.800], ["M9", 155.740, 72.800], ["M9", 155.740, 100.000], ["M9", 155.740, 104.000], ["M9", 155.740, 108.000], ["M9", 155.740, 112.000], ["M9", 155.740, 116.000], ["M9", 155.740, 143.200], ["M9", 155.740, 147.200], ["M9", 155.740, 151.200], ["M9", 155.740, 155.200], ["M9", 155.740, 159.200], ["M9", 155.740, 186.400], ["M9", 155.740, 190.400], ["M9", 155.740, 194.400], ["M9", 155.740, 198.400], ["M9", 155.740, 202.400], ["M9", 155.740, 229.600], ["M9", 155.740, 233.600], ["M9", 155.740, 237.600], ["M9", 155.740, 241.600], ["M9", 155.740, 245.600], ["M9", 155.740, 272.800], ["M9", 155.740, 276.800], ["M9", 155.740, 280.800], ["M9", 155.740, 284.800], ["M9", 155.740, 288.800], ["M9", 155.740, 316.000], ["M9", 155.740, 320.000], ["M9", 155.740, 324.000], ["M9", 155.740, 328.000], ["M9", 155.740, 332.000], ["M9", 155.740, 359.200], ["M9", 155.740, 363.200], ["M9", 155.740, 367.200], ["M9", 155.740, 371.200], ["M9", 155.740, 375.200], ["M9", 198.940, 13.600], ["M9", 198.940, 17.600], ["M9", 198.940, 21.600], ["M9", 198.940, 25.600], ["M9", 198.940, 29.600], ["M9", 198.940, 56.800], ["M9", 198.940, 60.800], ["M9", 198.940, 64.800], ["M9", 198.940, 68.800], ["M9", 198.940, 72.800], ["M9", 198.940, 100.000], ["M9", 198.940, 104.000], ["M9", 198.940, 108.000], ["M9", 198.940, 112.000], ["M9", 198.940, 116.000], ["M9", 198.940, 143.200], ["M9", 198.940, 147.200], ["M9", 198.940, 151.200], ["M9", 198.940, 155.200], ["M9", 198.940, 159.200], ["M9", 198.940, 186.400], ["M9", 198.940, 190.400], ["M9", 198.940, 194.400], ["M9", 198.940, 198.400], ["M9", 198.940, 202.400], ["M9", 198.940, 229.600], ["M9", 198.940, 233.600], ["M9", 198.940, 237.600], ["M9", 198.940, 241.600], ["M9", 198.940, 245.600], ["M9", 198.940, 272.800], ["M9", 198.940, 276.800], ["M9", 198.940, 280.800], ["M9", 198.940, 284.800], ["M9", 198.940, 288.800], ["M9", 198.940, 316.000], ["M9", 198.940, 320.000], ["M9", 198.940, 324.000], ["M9", 198.940, 328.000], ["M9", 198.940, 332.000], ["M9", 198.940, 359.200], ["M9", 198.940, 363.200], ["M9", 198.940, 367.200], ["M9", 198.940, 371.200], ["M9", 198.940, 375.200], ["M9", 242.140, 13.600], ["M9", 242.140, 17.600], ["M9", 242.140, 21.600], ["M9", 242.140, 25.600], ["M9", 242.140, 29.600], ["M9", 242.140, 56.800], ["M9", 242.140, 60.800], ["M9", 242.140, 64.800], ["M9", 242.140, 68.800], ["M9", 242.140, 72.800], ["M9", 242.140, 100.000], ["M9", 242.140, 104.000], ["M9", 242.140, 108.000], ["M9", 242.140, 112.000], ["M9", 242.140, 116.000], ["M9", 242.140, 143.200], ["M9", 242.140, 147.200], ["M9", 242.140, 151.200], ["M9", 242.140, 155.200], ["M9", 242.140, 159.200], ["M9", 242.140, 186.400], ["M9", 242.140, 190.400], ["M9", 242.140, 194.400], ["M9", 242.140, 198.400], ["M9", 242.140, 202.400], ["M9", 242.140, 229.600], ["M9", 242.140, 233.600], ["M9", 242.140, 237.600], ["M9", 242.140, 241.600], ["M9", 242.140, 245.600], ["M9", 242.140, 272.800], ["M9", 242.140, 276.800], ["M9", 242.140, 280.800], ["M9", 242.140, 284.800], ["M9", 242.140, 288.800], ["M9", 242.140, 316.000], ["M9", 242.140, 320.000], ["M9", 242.140, 324.000], ["M9", 242.140, 328.000], ["M9", 242.140, 332.000], ["M9", 242.140, 359.200], ["M9", 242.140, 363.200], ["M9", 242.140, 367.200], ["M9", 242.140, 371.200], ["M9", 242.140, 375.200], ["M9", 285.340, 13.600], ["M9", 285.340, 17.600], ["M9", 285.340, 21.600], ["M9", 285.340, 25.600], ["M9", 285.340, 29.600], ["M9", 285.340, 56.800], ["M9", 285.340, 60.800], ["M9", 285.340, 64.800], ["M9", 285.340, 68.800], ["M9", 285.340, 72.800], ["M9", 285.340, 100.000], ["M9", 285.340, 104.000], ["M9", 285.340, 108.000], ["M9", 285.340, 112.000], ["M9", 285.340, 116.000], ["M9", 285.340, 143.200], ["M9", 285.340, 147.200], ["M9", 285.340, 151.200], ["M9", 285.340, 155.200], ["M9", 285.340, 159.200], ["M9", 285.340, 186.400], ["M9", 285.340, 190.400], ["M9", 285.340, 194.400], ["M9", 285.340, 198.400], ["M9", 285.340, 202.400], ["M9", 285.340, 229.600], ["M9", 285.340, 233.600], ["M9", 285.340, 237.600], ["M9", 285.340, 241.600], ["M9", 285.340, 245.600], ["M9", 285.340, 272.800], ["M9", 285.340, 276.800], ["M9", 285.340, 280.800], ["M9", 285.340, 284.800], ["M9", 285.340, 288.800], ["M9", 285.340, 316.000], ["M9", 285.340, 320.000], ["M9", 285.340, 324.000], ["M9", 285.340, 328.000], ["M9", 285.340, 332.000], ["M9", 285.340, 359.200], ["M9", 285.340, 363.200], ["M9", 285.340, 367.200], ["M9", 285.340, 371.200], ["M9", 285.340, 375.200], ["M9", 328.540, 13.600], ["M9", 328.540, 17.600], ["M9", 328.540, 21.600], ["M9", 328.540, 25.600], ["M9", 328.540, 29.600], ["M9", 328.540, 56.800], ["M9", 328.540, 60.800], ["M9", 328.540, 64.800], ["M9", 328.540, 68.800], ["M9", 328.540, 72.800], ["M9", 328.540, 100.000], ["M9", 328.540, 104.000], ["M9", 328.540, 108.000], ["M9", 328.540, 112.000], ["M9", 328.540, 116.000], ["M9", 328.540, 143.200], ["M9", 328.540, 147.200], ["M9", 328.540, 151.200], ["M9", 328.540, 155.200], ["M9", 328.540, 159.200], ["M9", 328.540, 186.400], ["M9", 328.540, 190.400], ["M9", 328.540, 194.400], ["M9", 328.540, 198.400], ["M9", 328.540, 202.400], ["M9", 328.540, 229.600], ["M9", 328.540, 233.600], ["M9", 328.540, 237.600], ["M9", 328.540, 241.600], ["M9", 328.540, 245.600], ["M9", 328.540, 272.800], ["M9", 328.540, 276.800], ["M9", 328.540, 280.800], ["M9", 328.540, 284.800], ["M9", 328.540, 288.800], ["M9", 328.540, 316.000], ["M9", 328.540, 320.000], ["M9", 328.540, 324.000], ["M9", 328.540, 328.000], ["M9", 328.540, 332.000], ["M9", 328.540, 359.200], ["M9", 328.540, 363.200], ["M9", 328.540, 367.200], ["M9", 328.540, 371.200], ["M9", 328.540, 375.200], ["M9", 371.740, 13.600], ["M9", 371.740, 17.600], ["M9", 371.740, 21.600], ["M9", 371.740, 25.600], ["M9", 371.740, 29.600], ["M9", 371.740, 56.800], ["M9", 371.740, 60.800], ["M9", 371.740, 64.800], ["M9", 371.740, 68.800], ["M9", 371.740, 72.800], ["M9", 371.740, 100.000], ["M9", 371.740, 104.000], ["M9", 371.740, 108.000], ["M9", 371.740, 112.000], ["M9", 371.740, 116.000], ["M9", 371.740, 143.200], ["M9", 371.740, 147.200], ["M9", 371.740, 151.200], ["M9", 371.740, 155.200], ["M9", 371.740, 159.200], ["M9", 371.740, 186.400], ["M9", 371.740, 190.400], ["M9", 371.740, 194.400], ["M9", 371.740, 198.400], ["M9", 371.740, 202.400], ["M9", 371.740, 229.600], ["M9", 371.740, 233.600], ["M9", 371.740, 237.600], ["M9", 371.740, 241.600], ["M9", 371.740, 245.600], ["M9", 371.740, 272.800], ["M9", 371.740, 276.800], ["M9", 371.740, 280.800], ["M9", 371.740, 284.800], ["M9", 371.740, 288.800], ["M9", 371.740, 316.000], ["M9", 371.740, 320.000], ["M9", 371.740, 324.000], ["M9", 371.740, 328.000], ["M9", 371.740, 332.000], ["M9", 371.740, 359.200], ["M9", 371.740, 363.200], ["M9", 371.740, 367.200], ["M9", 371.740, 371.200], ["M9", 371.740, 375.200], ["M9", 414.940, 13.600], ["M9", 414.940, 17.600], ["M9", 414.940, 21.600], ["M9", 414.940, 25.600], ["M9", 414.940, 29.600], ["M9", 414.940, 56.800], ["M9", 414.940, 60.800], ["M9", 414.940, 64.800], ["M9", 414.940, 68.800], ["M9", 414.940, 72.800], ["M9", 414.940, 100.000], ["M9", 414.940, 104.000], ["M9", 414.940, 108.000], ["M9", 414.940, 112.000], ["M9", 414.940, 116.000], ["M9", 414.940, 143.200], ["M9", 414.940, 147.200], ["M9", 414.940, 151.200], ["M9", 414.940, 155.200], ["M9", 414.940, 159.200], ["M9", 414.940, 186.400], ["M9", 414.940, 190.400], ["M9", 414.940, 194.400], ["M9", 414.940, 198.400], ["M9", 414.940, 202.400], ["M9", 414.940, 229.600], ["M9", 414.940, 233.600], ["M9", 414.940, 237.600], ["M9", 414.940, 241.600], ["M9", 414.940, 245.600], ["M9", 414.940, 272.800], ["M9", 414.940, 276.800], ["M9", 414.940, 280.800], ["M9", 414.940, 284.800], ["M9", 414.940, 288.800], ["M9", 414.940, 316.000], ["M9", 414.940, 320.000], ["M9", 414.940, 324.000], ["M9", 414.940, 328.000], ["M9", 414.940, 332.000], ["M9", 414.940, 359.200], ["M9", 414.940, 363.200], ["M9", 414.940, 367.200], ["M9", 414.940, 371.200], ["M9", 414.940, 375.200], ["M9", 458.140, 13.600], ["M9", 458.140, 17.600], ["M9", 458.140, 21.600], ["M9", 458.140, 25.600], ["M9", 458.140, 29.600], ["M9", 458.140, 56.800], ["M9", 458.140, 60.800], ["M9", 458.140, 64.800], ["M9", 458.140, 68.800], ["M9", 458.140, 72.800], ["M9", 458.140, 100.000], ["M9", 458.140, 104.000], ["M9", 458.140, 108.000], ["M9", 458.140, 112.000], ["M9", 458.140, 116.000], ["M9", 458.140, 143.200], ["M9", 458.140, 147.200], ["M9", 458.140, 151.200], ["M9", 458.140, 155.200], ["M9", 458.140, 159.200], ["M9", 458.140, 186.400], ["M9", 458.140, 190.400], ["M9", 458.140, 194.400], ["M9", 458.140, 198.400], ["M9", 458.140, 202.400], ["M9", 458.140, 229.600], ["M9", 458.140, 233.600], ["M9", 458.140, 237.600], ["M9", 458.140, 241.600], ["M9", 458.140, 245.600], ["M9", 501.340, 13.600], ["M9", 501.340, 17.600], ["M9", 501.340, 21.600], ["M9", 501.340, 25.600], ["M9", 501.340, 29.600], ["M9", 501.340, 56.800], ["M9", 501.340, 60.800], ["M9", 501.340, 64.800], ["M9", 501.340, 68.800], ["M9", 501.340, 72.800], ["M9", 501.340, 100.000], ["M9", 501.340, 104.000], ["M9", 501.340, 108.000], ["M9", 501.340, 112.000], ["M9", 501.340, 116.000], ["M9", 501.340, 143.200], ["M9", 501.340, 147.200], ["M9", 501.340, 151.200], ["M9", 501.340, 155.200], ["M9", 501.340, 159.200], ["M9", 501.340, 186.400], ["M9", 501.340, 190.400], ["M9", 501.340, 194.400], ["M9", 501.340, 198.400], ["M9", 501.340, 202.400], ["M9", 501.340, 229.600], ["M9", 501.340, 233.600], ["M9", 501.340, 237.600], ["M9", 501.340, 241.600], ["M9", 501.340, 245.600], ["M9", 544.540, 13.600], ["M9", 544.540, 17.600], ["M9", 544.540, 21.600], ["M9", 544.540, 25.600], ["M9", 544.540, 29.600], ["M9", 544.540, 56.800], ["M9", 544.540, 60.800], ["M9", 544.540, 64.800], ["M9", 544.540, 68.800], ["M9", 544.540, 72.800], ["M9", 544.540, 100.000], ["M9", 544.540, 104.000], ["M9", 544.540, 108.000], ["M9", 544.540, 112.000], ["M9", 544.540, 116.000], ["M9", 544.540, 143.200], ["M9", 544.540, 147.200], ["M9", 544.540, 151.200], ["M9", 544.540, 155.200], ["M9", 544.540, 159.200], ["M9", 544.540, 186.400], ["M9", 544.540, 190.400], ["M9", 544.540, 194.400], ["M9", 544.540, 198.400], ["M9", 544.540, 202.400], ["M9", 544.540, 229.600], ["M9", 544.540, 233.600], ["M9", 544.540, 237.600], ["M9", 544.540, 241.600], ["M9", 544.540, 245.600], ["M9", 587.740, 13.600], ["M9", 587.740, 17.600], ["M9", 587.740, 21.600], ["M9", 587.740, 25.600], ["M9", 587.740, 29.600], ["M9", 587.740, 56.800], ["M9", 587.740, 60.800], ["M9", 587.740, 64.800], ["M9", 587.740, 68.800], ["M9", 587.740, 72.800], ["M9", 587.740, 100.000], ["M9", 587.740, 104.000], ["M9", 587.740, 108.000], ["M9", 587.740, 112.000], ["M9", 587.740, 116.000], ["M9", 587.740, 143.200], ["M9", 587.740, 147.200], ["M9", 587.740, 151.200], ["M9", 587.740, 155.200], ["M9", 587.740, 159.200], ["M9", 587.740, 186.400], ["M9", 587.740, 190.400], ["M9", 587.740, 194.400], ["M9", 587.740, 198.400], ["M9", 587.740, 202.400], ["M9", 587.740, 229.600], ["M9", 587.740, 233.600], ["M9", 587.740, 237.600], ["M9", 587.740, 241.600], ["M9", 587.740, 245.600], ["M9", 630.940, 13.600], ["M9", 630.940, 17.600], ["M9", 630.940, 21.600], ["M9", 630.940, 25.600], ["M9", 630.940, 29.600], ["M9", 630.940, 56.800], ["M9", 630.940, 60.800], ["M9", 630.940, 64.800], ["M9", 630.940, 68.800], ["M9", 630.940, 72.800], ["M9", 630.940, 100.000], ["M9", 630.940, 104.000], ["M9", 630.940, 108.000], ["M9", 630.940, 112.000], ["M9", 630.940, 116.000], ["M9", 630.940, 143.200], ["M9", 630.940, 147.200], ["M9", 630.940, 151.200], ["M9", 630.940, 155.200], ["M9", 630.940, 159.200], ["M9", 630.940, 186.400], ["M9", 630.940, 190.400], ["M9", 630.940, 194.400], ["M9", 630.940, 198.400], ["M9", 630.940, 202.400], ["M9", 630.940, 229.600], ["M9", 630.940, 233.600], ["M9", 630.940, 237.600], ["M9", 630.940, 241.600], ["M9", 630.940, 245.600]]
