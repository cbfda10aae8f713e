# supply feed points, written by flow/bumps_top.py from the routed DEF: the bumps above the block,
# 16 um squares on a 50 um grid of each rail with VSS offset by 25 um in x and y, each feeding its
# rail's M9 strap under it at points at most 4 um apart (Specification, Power)
[power]
sources.VDD = [
    ["M9", 9.29, 24.11], ["M9", 9.29, 27.61], ["M9", 9.29, 31.11], ["M9", 9.29, 34.61], ["M9", 9.29, 38.11], ["M9", 15.54, 24.11], ["M9", 15.54, 27.61], ["M9", 15.54, 31.11], ["M9", 15.54, 34.61], ["M9", 15.54, 38.11],
    ["M9", 59.28, 24.11], ["M9", 59.28, 27.61], ["M9", 59.28, 31.11], ["M9", 59.28, 34.61], ["M9", 59.28, 38.11], ["M9", 65.53, 24.11], ["M9", 65.53, 27.61], ["M9", 65.53, 31.11], ["M9", 65.53, 34.61], ["M9", 65.53, 38.11],
    ["M9", 109.28, 24.11], ["M9", 109.28, 27.61], ["M9", 109.28, 31.11], ["M9", 109.28, 34.61], ["M9", 109.28, 38.11], ["M9", 115.53, 24.11], ["M9", 115.53, 27.61], ["M9", 115.53, 31.11], ["M9", 115.53, 34.61], ["M9", 115.53, 38.11],
    ["M9", 159.28, 24.11], ["M9", 159.28, 27.61], ["M9", 159.28, 31.11], ["M9", 159.28, 34.61], ["M9", 159.28, 38.11], ["M9", 165.53, 24.11], ["M9", 165.53, 27.61], ["M9", 165.53, 31.11], ["M9", 165.53, 34.61], ["M9", 165.53, 38.11],
    ["M9", 209.28, 24.11], ["M9", 209.28, 27.61], ["M9", 209.28, 31.11], ["M9", 209.28, 34.61], ["M9", 209.28, 38.11], ["M9", 215.53, 24.11], ["M9", 215.53, 27.61], ["M9", 215.53, 31.11], ["M9", 215.53, 34.61], ["M9", 215.53, 38.11],
    ["M9", 259.29, 24.11], ["M9", 259.29, 27.61], ["M9", 259.29, 31.11], ["M9", 259.29, 34.61], ["M9", 259.29, 38.11], ["M9", 265.54, 24.11], ["M9", 265.54, 27.61], ["M9", 265.54, 31.11], ["M9", 265.54, 34.61], ["M9", 265.54, 38.11],
    ["M9", 309.29, 24.11], ["M9", 309.29, 27.61], ["M9", 309.29, 31.11], ["M9", 309.29, 34.61], ["M9", 309.29, 38.11], ["M9", 315.54, 24.11], ["M9", 315.54, 27.61], ["M9", 315.54, 31.11], ["M9", 315.54, 34.61], ["M9", 315.54, 38.11],
    ["M9", 359.29, 24.11], ["M9", 359.29, 27.61], ["M9", 359.29, 31.11], ["M9", 359.29, 34.61], ["M9", 359.29, 38.11], ["M9", 365.54, 24.11], ["M9", 365.54, 27.61], ["M9", 365.54, 31.11], ["M9", 365.54, 34.61], ["M9", 365.54, 38.11],
    ["M9", 409.29, 24.11], ["M9", 409.29, 27.61], ["M9", 409.29, 31.11], ["M9", 409.29, 34.61], ["M9", 409.29, 38.11], ["M9", 415.54, 24.11], ["M9", 415.54, 27.61], ["M9", 415.54, 31.11], ["M9", 415.54, 34.61], ["M9", 415.54, 38.11],
    ["M9", 459.29, 24.11], ["M9", 459.29, 27.61], ["M9", 459.29, 31.11], ["M9", 459.29, 34.61], ["M9", 459.29, 38.11], ["M9", 465.54, 24.11], ["M9", 465.54, 27.61], ["M9", 465.54, 31.11], ["M9", 465.54, 34.61], ["M9", 465.54, 38.11],
    ["M9", 509.29, 24.11], ["M9", 509.29, 27.61], ["M9", 509.29, 31.11], ["M9", 509.29, 34.61], ["M9", 509.29, 38.11], ["M9", 515.53, 24.11], ["M9", 515.53, 27.61], ["M9", 515.53, 31.11], ["M9", 515.53, 34.61], ["M9", 515.53, 38.11],
    ["M9", 559.28, 24.11], ["M9", 559.28, 27.61], ["M9", 559.28, 31.11], ["M9", 559.28, 34.61], ["M9", 559.28, 38.11], ["M9", 565.53, 24.11], ["M9", 565.53, 27.61], ["M9", 565.53, 31.11], ["M9", 565.53, 34.61], ["M9", 565.53, 38.11],
    ["M9", 609.28, 24.11], ["M9", 609.28, 27.61], ["M9", 609.28, 31.11], ["M9", 609.28, 34.61], ["M9", 609.28, 38.11], ["M9", 615.53, 24.11], ["M9", 615.53, 27.61], ["M9", 615.53, 31.11], ["M9", 615.53, 34.61], ["M9", 615.53, 38.11],
    ["M9", 659.28, 24.11], ["M9", 659.28, 27.61], ["M9", 659.28, 31.11], ["M9", 659.28, 34.61], ["M9", 659.28, 38.11], ["M9", 665.53, 24.11], ["M9", 665.53, 27.61], ["M9", 665.53, 31.11], ["M9", 665.53, 34.61], ["M9", 665.53, 38.11],
    ["M9", 709.28, 24.11], ["M9", 709.28, 27.61], ["M9", 709.28, 31.11], ["M9", 709.28, 34.61], ["M9", 709.28, 38.11], ["M9", 715.53, 24.11], ["M9", 715.53, 27.61], ["M9", 715.53, 31.11], ["M9", 715.53, 34.61], ["M9", 715.53, 38.11],
    ["M9", 759.28, 24.11], ["M9", 759.28, 27.61], ["M9", 759.28, 31.11], ["M9", 759.28, 34.61], ["M9", 759.28, 38.11], ["M9", 765.53, 24.11], ["M9", 765.53, 27.61], ["M9", 765.53, 31.11], ["M9", 765.53, 34.61], ["M9", 765.53, 38.11],
    ["M9", 809.28, 24.11], ["M9", 809.28, 27.61], ["M9", 809.28, 31.11], ["M9", 809.28, 34.61], ["M9", 809.28, 38.11], ["M9", 815.53, 24.11], ["M9", 815.53, 27.61], ["M9", 815.53, 31.11], ["M9", 815.53, 34.61], ["M9", 815.53, 38.11],
    ["M9", 9.29, 74.11], ["M9", 9.29, 77.61], ["M9", 9.29, 81.11], ["M9", 9.29, 84.61], ["M9", 9.29, 88.11], ["M9", 15.54, 74.11], ["M9", 15.54, 77.61], ["M9", 15.54, 81.11], ["M9", 15.54, 84.61], ["M9", 15.54, 88.11],
    ["M9", 59.28, 74.11], ["M9", 59.28, 77.61], ["M9", 59.28, 81.11], ["M9", 59.28, 84.61], ["M9", 59.28, 88.11], ["M9", 65.53, 74.11], ["M9", 65.53, 77.61], ["M9", 65.53, 81.11], ["M9", 65.53, 84.61], ["M9", 65.53, 88.11],
    ["M9", 109.28, 74.11], ["M9", 109.28, 77.61], ["M9", 109.28, 81.11], ["M9", 109.28, 84.61], ["M9", 109.28, 88.11], ["M9", 115.53, 74.11], ["M9", 115.53, 77.61], ["M9", 115.53, 81.11], ["M9", 115.53, 84.61], ["M9", 115.53, 88.11],
    ["M9", 159.28, 74.11], ["M9", 159.28, 77.61], ["M9", 159.28, 81.11], ["M9", 159.28, 84.61], ["M9", 159.28, 88.11], ["M9", 165.53, 74.11], ["M9", 165.53, 77.61], ["M9", 165.53, 81.11], ["M9", 165.53, 84.61], ["M9", 165.53, 88.11],
    ["M9", 209.28, 74.11], ["M9", 209.28, 77.61], ["M9", 209.28, 81.11], ["M9", 209.28, 84.61], ["M9", 209.28, 88.11], ["M9", 215.53, 74.11], ["M9", 215.53, 77.61], ["M9", 215.53, 81.11], ["M9", 215.53, 84.61], ["M9", 215.53, 88.11],
    ["M9", 259.29, 74.11], ["M9", 259.29, 77.61], ["M9", 259.29, 81.11], ["M9", 259.29, 84.61], ["M9", 259.29, 88.11], ["M9", 265.54, 74.11], ["M9", 265.54, 77.61], ["M9", 265.54, 81.11], ["M9", 265.54, 84.61], ["M9", 265.54, 88.11],
    ["M9", 309.29, 74.11], ["M9", 309.29, 77.61], ["M9", 309.29, 81.11], ["M9", 309.29, 84.61], ["M9", 309.29, 88.11], ["M9", 315.54, 74.11], ["M9", 315.54, 77.61], ["M9", 315.54, 81.11], ["M9", 315.54, 84.61], ["M9", 315.54, 88.11],
    ["M9", 359.29, 74.11], ["M9", 359.29, 77.61], ["M9", 359.29, 81.11], ["M9", 359.29, 84.61], ["M9", 359.29, 88.11], ["M9", 365.54, 74.11], ["M9", 365.54, 77.61], ["M9", 365.54, 81.11], ["M9", 365.54, 84.61], ["M9", 365.54, 88.11],
    ["M9", 409.29, 74.11], ["M9", 409.29, 77.61], ["M9", 409.29, 81.11], ["M9", 409.29, 84.61], ["M9", 409.29, 88.11], ["M9", 415.54, 74.11], ["M9", 415.54, 77.61], ["M9", 415.54, 81.11], ["M9", 415.54, 84.61], ["M9", 415.54, 88.11],
    ["M9", 459.29, 74.11], ["M9", 459.29, 77.61], ["M9", 459.29, 81.11], ["M9", 459.29, 84.61], ["M9", 459.29, 88.11], ["M9", 465.54, 74.11], ["M9", 465.54, 77.61], ["M9", 465.54, 81.11], ["M9", 465.54, 84.61], ["M9", 465.54, 88.11],
    ["M9", 509.29, 74.11], ["M9", 509.29, 77.61], ["M9", 509.29, 81.11], ["M9", 509.29, 84.61], ["M9", 509.29, 88.11], ["M9", 515.53, 74.11], ["M9", 515.53, 77.61], ["M9", 515.53, 81.11], ["M9", 515.53, 84.61], ["M9", 515.53, 88.11],
    ["M9", 559.28, 74.11], ["M9", 559.28, 77.61], ["M9", 559.28, 81.11], ["M9", 559.28, 84.61], ["M9", 559.28, 88.11], ["M9", 565.53, 74.11], ["M9", 565.53, 77.61], ["M9", 565.53, 81.11], ["M9", 565.53, 84.61], ["M9", 565.53, 88.11],
    ["M9", 609.28, 74.11], ["M9", 609.28, 77.61], ["M9", 609.28, 81.11], ["M9", 609.28, 84.61], ["M9", 609.28, 88.11], ["M9", 615.53, 74.11], ["M9", 615.53, 77.61], ["M9", 615.53, 81.11], ["M9", 615.53, 84.61], ["M9", 615.53, 88.11],
    ["M9", 659.28, 74.11], ["M9", 659.28, 77.61], ["M9", 659.28, 81.11], ["M9", 659.28, 84.61], ["M9", 659.28, 88.11], ["M9", 665.53, 74.11], ["M9", 665.53, 77.61], ["M9", 665.53, 81.11], ["M9", 665.53, 84.61], ["M9", 665.53, 88.11],
    ["M9", 709.28, 74.11], ["M9", 709.28, 77.61], ["M9", 709.28, 81.11], ["M9", 709.28, 84.61], ["M9", 709.28, 88.11], ["M9", 715.53, 74.11], ["M9", 715.53, 77.61], ["M9", 715.53, 81.11], ["M9", 715.53, 84.61], ["M9", 715.53, 88.11],
    ["M9", 759.28, 74.11], ["M9", 759.28, 77.61], ["M9", 759.28, 81.11], ["M9", 759.28, 84.61], ["M9", 759.28, 88.11], ["M9", 765.53, 74.11], ["M9", 765.53, 77.61], ["M9", 765.53, 81.11], ["M9", 765.53, 84.61], ["M9", 765.53, 88.11],
    ["M9", 809.28, 74.11], ["M9", 809.28, 77.61], ["M9", 809.28, 81.11], ["M9", 809.28, 84.61], ["M9", 809.28, 88.11], ["M9", 815.53, 74.11], ["M9", 815.53, 77.61], ["M9", 815.53, 81.11], ["M9", 815.53, 84.61], ["M9", 815.53, 88.11],
    ["M9", 9.29, 124.11], ["M9", 9.29, 127.61], ["M9", 9.29, 131.11], ["M9", 9.29, 134.61], ["M9", 9.29, 138.11], ["M9", 15.54, 124.11], ["M9", 15.54, 127.61], ["M9", 15.54, 131.11], ["M9", 15.54, 134.61], ["M9", 15.54, 138.11],
    ["M9", 59.28, 124.11], ["M9", 59.28, 127.61], ["M9", 59.28, 131.11], ["M9", 59.28, 134.61], ["M9", 59.28, 138.11], ["M9", 65.53, 124.11], ["M9", 65.53, 127.61], ["M9", 65.53, 131.11], ["M9", 65.53, 134.61], ["M9", 65.53, 138.11],
    ["M9", 109.28, 124.11], ["M9", 109.28, 127.61], ["M9", 109.28, 131.11], ["M9", 109.28, 134.61], ["M9", 109.28, 138.11], ["M9", 115.53, 124.11], ["M9", 115.53, 127.61], ["M9", 115.53, 131.11], ["M9", 115.53, 134.61], ["M9", 115.53, 138.11],
    ["M9", 159.28, 124.11], ["M9", 159.28, 127.61], ["M9", 159.28, 131.11], ["M9", 159.28, 134.61], ["M9", 159.28, 138.11], ["M9", 165.53, 124.11], ["M9", 165.53, 127.61], ["M9", 165.53, 131.11], ["M9", 165.53, 134.61], ["M9", 165.53, 138.11],
    ["M9", 209.28, 124.11], ["M9", 209.28, 127.61], ["M9", 209.28, 131.11], ["M9", 209.28, 134.61], ["M9", 209.28, 138.11], ["M9", 215.53, 124.11], ["M9", 215.53, 127.61], ["M9", 215.53, 131.11], ["M9", 215.53, 134.61], ["M9", 215.53, 138.11],
    ["M9", 259.29, 124.11], ["M9", 259.29, 127.61], ["M9", 259.29, 131.11], ["M9", 259.29, 134.61], ["M9", 259.29, 138.11], ["M9", 265.54, 124.11], ["M9", 265.54, 127.61], ["M9", 265.54, 131.11], ["M9", 265.54, 134.61], ["M9", 265.54, 138.11],
    ["M9", 309.29, 124.11], ["M9", 309.29, 127.61], ["M9", 309.29, 131.11], ["M9", 309.29, 134.61], ["M9", 309.29, 138.11], ["M9", 315.54, 124.11], ["M9", 315.54, 127.61], ["M9", 315.54, 131.11], ["M9", 315.54, 134.61], ["M9", 315.54, 138.11],
    ["M9", 359.29, 124.11], ["M9", 359.29, 127.61], ["M9", 359.29, 131.11], ["M9", 359.29, 134.61], ["M9", 359.29, 138.11], ["M9", 365.54, 124.11], ["M9", 365.54, 127.61], ["M9", 365.54, 131.11], ["M9", 365.54, 134.61], ["M9", 365.54, 138.11],
    ["M9", 409.29, 124.11], ["M9", 409.29, 127.61], ["M9", 409.29, 131.11], ["M9", 409.29, 134.61], ["M9", 409.29, 138.11], ["M9", 415.54, 124.11], ["M9", 415.54, 127.61], ["M9", 415.54, 131.11], ["M9", 415.54, 134.61], ["M9", 415.54, 138.11],
    ["M9", 459.29, 124.11], ["M9", 459.29, 127.61], ["M9", 459.29, 131.11], ["M9", 459.29, 134.61], ["M9", 459.29, 138.11], ["M9", 465.54, 124.11], ["M9", 465.54, 127.61], ["M9", 465.54, 131.11], ["M9", 465.54, 134.61], ["M9", 465.54, 138.11],
    ["M9", 509.29, 124.11], ["M9", 509.29, 127.61], ["M9", 509.29, 131.11], ["M9", 509.29, 134.61], ["M9", 509.29, 138.11], ["M9", 515.53, 124.11], ["M9", 515.53, 127.61], ["M9", 515.53, 131.11], ["M9", 515.53, 134.61], ["M9", 515.53, 138.11],
    ["M9", 559.28, 124.11], ["M9", 559.28, 127.61], ["M9", 559.28, 131.11], ["M9", 559.28, 134.61], ["M9", 559.28, 138.11], ["M9", 565.53, 124.11], ["M9", 565.53, 127.61], ["M9", 565.53, 131.11], ["M9", 565.53, 134.61], ["M9", 565.53, 138.11],
    ["M9", 609.28, 124.11], ["M9", 609.28, 127.61], ["M9", 609.28, 131.11], ["M9", 609.28, 134.61], ["M9", 609.28, 138.11], ["M9", 615.53, 124.11], ["M9", 615.53, 127.61], ["M9", 615.53, 131.11], ["M9", 615.53, 134.61], ["M9", 615.53, 138.11],
    ["M9", 659.28, 124.11], ["M9", 659.28, 127.61], ["M9", 659.28, 131.11], ["M9", 659.28, 134.61], ["M9", 659.28, 138.11], ["M9", 665.53, 124.11], ["M9", 665.53, 127.61], ["M9", 665.53, 131.11], ["M9", 665.53, 134.61], ["M9", 665.53, 138.11],
    ["M9", 709.28, 124.11], ["M9", 709.28, 127.61], ["M9", 709.28, 131.11], ["M9", 709.28, 134.61], ["M9", 709.28, 138.11], ["M9", 715.53, 124.11], ["M9", 715.53, 127.61], ["M9", 715.53, 131.11], ["M9", 715.53, 134.61], ["M9", 715.53, 138.11],
    ["M9", 759.28, 124.11], ["M9", 759.28, 127.61], ["M9", 759.28, 131.11], ["M9", 759.28, 134.61], ["M9", 759.28, 138.11], ["M9", 765.53, 124.11], ["M9", 765.53, 127.61], ["M9", 765.53, 131.11], ["M9", 765.53, 134.61], ["M9", 765.53, 138.11],
    ["M9", 809.28, 124.11], ["M9", 809.28, 127.61], ["M9", 809.28, 131.11], ["M9", 809.28, 134.61], ["M9", 809.28, 138.11], ["M9", 815.53, 124.11], ["M9", 815.53, 127.61], ["M9", 815.53, 131.11], ["M9", 815.53, 134.61], ["M9", 815.53, 138.11],
]
sources.VSS = [
    ["M9", 31.16, 6.11], ["M9", 31.16, 9.61], ["M9", 31.16, 13.11], ["M9", 37.41, 6.11], ["M9", 37.41, 9.61], ["M9", 37.41, 13.11],
    ["M9", 81.16, 6.11], ["M9", 81.16, 9.61], ["M9", 81.16, 13.11], ["M9", 87.41, 6.11], ["M9", 87.41, 9.61], ["M9", 87.41, 13.11],
    ["M9", 131.16, 6.11], ["M9", 131.16, 9.61], ["M9", 131.16, 13.11], ["M9", 137.41, 6.11], ["M9", 137.41, 9.61], ["M9", 137.41, 13.11],
    ["M9", 181.16, 6.11], ["M9", 181.16, 9.61], ["M9", 181.16, 13.11], ["M9", 187.41, 6.11], ["M9", 187.41, 9.61], ["M9", 187.41, 13.11],
    ["M9", 231.16, 6.11], ["M9", 231.16, 9.61], ["M9", 231.16, 13.11], ["M9", 237.41, 6.11], ["M9", 237.41, 9.61], ["M9", 237.41, 13.11],
    ["M9", 281.16, 6.11], ["M9", 281.16, 9.61], ["M9", 281.16, 13.11], ["M9", 287.41, 6.11], ["M9", 287.41, 9.61], ["M9", 287.41, 13.11],
    ["M9", 331.16, 6.11], ["M9", 331.16, 9.61], ["M9", 331.16, 13.11], ["M9", 337.41, 6.11], ["M9", 337.41, 9.61], ["M9", 337.41, 13.11],
    ["M9", 381.16, 6.11], ["M9", 381.16, 9.61], ["M9", 381.16, 13.11], ["M9", 387.41, 6.11], ["M9", 387.41, 9.61], ["M9", 387.41, 13.11],
    ["M9", 431.16, 6.11], ["M9", 431.16, 9.61], ["M9", 431.16, 13.11], ["M9", 437.41, 6.11], ["M9", 437.41, 9.61], ["M9", 437.41, 13.11],
    ["M9", 481.16, 6.11], ["M9", 481.16, 9.61], ["M9", 481.16, 13.11], ["M9", 487.41, 6.11], ["M9", 487.41, 9.61], ["M9", 487.41, 13.11],
    ["M9", 531.16, 6.11], ["M9", 531.16, 9.61], ["M9", 531.16, 13.11], ["M9", 537.41, 6.11], ["M9", 537.41, 9.61], ["M9", 537.41, 13.11],
    ["M9", 581.16, 6.11], ["M9", 581.16, 9.61], ["M9", 581.16, 13.11], ["M9", 587.41, 6.11], ["M9", 587.41, 9.61], ["M9", 587.41, 13.11],
    ["M9", 631.16, 6.11], ["M9", 631.16, 9.61], ["M9", 631.16, 13.11], ["M9", 637.41, 6.11], ["M9", 637.41, 9.61], ["M9", 637.41, 13.11],
    ["M9", 681.16, 6.11], ["M9", 681.16, 9.61], ["M9", 681.16, 13.11], ["M9", 687.41, 6.11], ["M9", 687.41, 9.61], ["M9", 687.41, 13.11],
    ["M9", 731.16, 6.11], ["M9", 731.16, 9.61], ["M9", 731.16, 13.11], ["M9", 737.41, 6.11], ["M9", 737.41, 9.61], ["M9", 737.41, 13.11],
    ["M9", 781.16, 6.11], ["M9", 781.16, 9.61], ["M9", 781.16, 13.11], ["M9", 787.41, 6.11], ["M9", 787.41, 9.61], ["M9", 787.41, 13.11],
    ["M9", 831.16, 6.11], ["M9", 831.16, 9.61], ["M9", 831.16, 13.11], ["M9", 837.41, 6.11], ["M9", 837.41, 9.61], ["M9", 837.41, 13.11],
    ["M9", 31.16, 49.11], ["M9", 31.16, 52.61], ["M9", 31.16, 56.11], ["M9", 31.16, 59.61], ["M9", 31.16, 63.11], ["M9", 37.41, 49.11], ["M9", 37.41, 52.61], ["M9", 37.41, 56.11], ["M9", 37.41, 59.61], ["M9", 37.41, 63.11],
    ["M9", 81.16, 49.11], ["M9", 81.16, 52.61], ["M9", 81.16, 56.11], ["M9", 81.16, 59.61], ["M9", 81.16, 63.11], ["M9", 87.41, 49.11], ["M9", 87.41, 52.61], ["M9", 87.41, 56.11], ["M9", 87.41, 59.61], ["M9", 87.41, 63.11],
    ["M9", 131.16, 49.11], ["M9", 131.16, 52.61], ["M9", 131.16, 56.11], ["M9", 131.16, 59.61], ["M9", 131.16, 63.11], ["M9", 137.41, 49.11], ["M9", 137.41, 52.61], ["M9", 137.41, 56.11], ["M9", 137.41, 59.61], ["M9", 137.41, 63.11],
    ["M9", 181.16, 49.11], ["M9", 181.16, 52.61], ["M9", 181.16, 56.11], ["M9", 181.16, 59.61], ["M9", 181.16, 63.11], ["M9", 187.41, 49.11], ["M9", 187.41, 52.61], ["M9", 187.41, 56.11], ["M9", 187.41, 59.61], ["M9", 187.41, 63.11],
    ["M9", 231.16, 49.11], ["M9", 231.16, 52.61], ["M9", 231.16, 56.11], ["M9", 231.16, 59.61], ["M9", 231.16, 63.11], ["M9", 237.41, 49.11], ["M9", 237.41, 52.61], ["M9", 237.41, 56.11], ["M9", 237.41, 59.61], ["M9", 237.41, 63.11],
    ["M9", 281.16, 49.11], ["M9", 281.16, 52.61], ["M9", 281.16, 56.11], ["M9", 281.16, 59.61], ["M9", 281.16, 63.11], ["M9", 287.41, 49.11], ["M9", 287.41, 52.61], ["M9", 287.41, 56.11], ["M9", 287.41, 59.61], ["M9", 287.41, 63.11],
    ["M9", 331.16, 49.11], ["M9", 331.16, 52.61], ["M9", 331.16, 56.11], ["M9", 331.16, 59.61], ["M9", 331.16, 63.11], ["M9", 337.41, 49.11], ["M9", 337.41, 52.61], ["M9", 337.41, 56.11], ["M9", 337.41, 59.61], ["M9", 337.41, 63.11],
    ["M9", 381.16, 49.11], ["M9", 381.16, 52.61], ["M9", 381.16, 56.11], ["M9", 381.16, 59.61], ["M9", 381.16, 63.11], ["M9", 387.41, 49.11], ["M9", 387.41, 52.61], ["M9", 387.41, 56.11], ["M9", 387.41, 59.61], ["M9", 387.41, 63.11],
    ["M9", 431.16, 49.11], ["M9", 431.16, 52.61], ["M9", 431.16, 56.11], ["M9", 431.16, 59.61], ["M9", 431.16, 63.11], ["M9", 437.41, 49.11], ["M9", 437.41, 52.61], ["M9", 437.41, 56.11], ["M9", 437.41, 59.61], ["M9", 437.41, 63.11],
    ["M9", 481.16, 49.11], ["M9", 481.16, 52.61], ["M9", 481.16, 56.11], ["M9", 481.16, 59.61], ["M9", 481.16, 63.11], ["M9", 487.41, 49.11], ["M9", 487.41, 52.61], ["M9", 487.41, 56.11], ["M9", 487.41, 59.61], ["M9", 487.41, 63.11],
    ["M9", 531.16, 49.11], ["M9", 531.16, 52.61], ["M9", 531.16, 56.11], ["M9", 531.16, 59.61], ["M9", 531.16, 63.11], ["M9", 537.41, 49.11], ["M9", 537.41, 52.61], ["M9", 537.41, 56.11], ["M9", 537.41, 59.61], ["M9", 537.41, 63.11],
    ["M9", 581.16, 49.11], ["M9", 581.16, 52.61], ["M9", 581.16, 56.11], ["M9", 581.16, 59.61], ["M9", 581.16, 63.11], ["M9", 587.41, 49.11], ["M9", 587.41, 52.61], ["M9", 587.41, 56.11], ["M9", 587.41, 59.61], ["M9", 587.41, 63.11],
    ["M9", 631.16, 49.11], ["M9", 631.16, 52.61], ["M9", 631.16, 56.11], ["M9", 631.16, 59.61], ["M9", 631.16, 63.11], ["M9", 637.41, 49.11], ["M9", 637.41, 52.61], ["M9", 637.41, 56.11], ["M9", 637.41, 59.61], ["M9", 637.41, 63.11],
    ["M9", 681.16, 49.11], ["M9", 681.16, 52.61], ["M9", 681.16, 56.11], ["M9", 681.16, 59.61], ["M9", 681.16, 63.11], ["M9", 687.41, 49.11], ["M9", 687.41, 52.61], ["M9", 687.41, 56.11], ["M9", 687.41, 59.61], ["M9", 687.41, 63.11],
    ["M9", 731.16, 49.11], ["M9", 731.16, 52.61], ["M9", 731.16, 56.11], ["M9", 731.16, 59.61], ["M9", 731.16, 63.11], ["M9", 737.41, 49.11], ["M9", 737.41, 52.61], ["M9", 737.41, 56.11], ["M9", 737.41, 59.61], ["M9", 737.41, 63.11],
    ["M9", 781.16, 49.11], ["M9", 781.16, 52.61], ["M9", 781.16, 56.11], ["M9", 781.16, 59.61], ["M9", 781.16, 63.11], ["M9", 787.41, 49.11], ["M9", 787.41, 52.61], ["M9", 787.41, 56.11], ["M9", 787.41, 59.61], ["M9", 787.41, 63.11],
    ["M9", 831.16, 49.11], ["M9", 831.16, 52.61], ["M9", 831.16, 56.11], ["M9", 831.16, 59.61], ["M9", 831.16, 63.11], ["M9", 837.41, 49.11], ["M9", 837.41, 52.61], ["M9", 837.41, 56.11], ["M9", 837.41, 59.61], ["M9", 837.41, 63.11],
    ["M9", 31.16, 99.11], ["M9", 31.16, 102.61], ["M9", 31.16, 106.11], ["M9", 31.16, 109.61], ["M9", 31.16, 113.11], ["M9", 37.41, 99.11], ["M9", 37.41, 102.61], ["M9", 37.41, 106.11], ["M9", 37.41, 109.61], ["M9", 37.41, 113.11],
    ["M9", 81.16, 99.11], ["M9", 81.16, 102.61], ["M9", 81.16, 106.11], ["M9", 81.16, 109.61], ["M9", 81.16, 113.11], ["M9", 87.41, 99.11], ["M9", 87.41, 102.61], ["M9", 87.41, 106.11], ["M9", 87.41, 109.61], ["M9", 87.41, 113.11],
    ["M9", 131.16, 99.11], ["M9", 131.16, 102.61], ["M9", 131.16, 106.11], ["M9", 131.16, 109.61], ["M9", 131.16, 113.11], ["M9", 137.41, 99.11], ["M9", 137.41, 102.61], ["M9", 137.41, 106.11], ["M9", 137.41, 109.61], ["M9", 137.41, 113.11],
    ["M9", 181.16, 99.11], ["M9", 181.16, 102.61], ["M9", 181.16, 106.11], ["M9", 181.16, 109.61], ["M9", 181.16, 113.11], ["M9", 187.41, 99.11], ["M9", 187.41, 102.61], ["M9", 187.41, 106.11], ["M9", 187.41, 109.61], ["M9", 187.41, 113.11],
    ["M9", 231.16, 99.11], ["M9", 231.16, 102.61], ["M9", 231.16, 106.11], ["M9", 231.16, 109.61], ["M9", 231.16, 113.11], ["M9", 237.41, 99.11], ["M9", 237.41, 102.61], ["M9", 237.41, 106.11], ["M9", 237.41, 109.61], ["M9", 237.41, 113.11],
    ["M9", 281.16, 99.11], ["M9", 281.16, 102.61], ["M9", 281.16, 106.11], ["M9", 281.16, 109.61], ["M9", 281.16, 113.11], ["M9", 287.41, 99.11], ["M9", 287.41, 102.61], ["M9", 287.41, 106.11], ["M9", 287.41, 109.61], ["M9", 287.41, 113.11],
    ["M9", 331.16, 99.11], ["M9", 331.16, 102.61], ["M9", 331.16, 106.11], ["M9", 331.16, 109.61], ["M9", 331.16, 113.11], ["M9", 337.41, 99.11], ["M9", 337.41, 102.61], ["M9", 337.41, 106.11], ["M9", 337.41, 109.61], ["M9", 337.41, 113.11],
    ["M9", 381.16, 99.11], ["M9", 381.16, 102.61], ["M9", 381.16, 106.11], ["M9", 381.16, 109.61], ["M9", 381.16, 113.11], ["M9", 387.41, 99.11], ["M9", 387.41, 102.61], ["M9", 387.41, 106.11], ["M9", 387.41, 109.61], ["M9", 387.41, 113.11],
    ["M9", 431.16, 99.11], ["M9", 431.16, 102.61], ["M9", 431.16, 106.11], ["M9", 431.16, 109.61], ["M9", 431.16, 113.11], ["M9", 437.41, 99.11], ["M9", 437.41, 102.61], ["M9", 437.41, 106.11], ["M9", 437.41, 109.61], ["M9", 437.41, 113.11],
    ["M9", 481.16, 99.11], ["M9", 481.16, 102.61], ["M9", 481.16, 106.11], ["M9", 481.16, 109.61], ["M9", 481.16, 113.11], ["M9", 487.41, 99.11], ["M9", 487.41, 102.61], ["M9", 487.41, 106.11], ["M9", 487.41, 109.61], ["M9", 487.41, 113.11],
    ["M9", 531.16, 99.11], ["M9", 531.16, 102.61], ["M9", 531.16, 106.11], ["M9", 531.16, 109.61], ["M9", 531.16, 113.11], ["M9", 537.41, 99.11], ["M9", 537.41, 102.61], ["M9", 537.41, 106.11], ["M9", 537.41, 109.61], ["M9", 537.41, 113.11],
    ["M9", 581.16, 99.11], ["M9", 581.16, 102.61], ["M9", 581.16, 106.11], ["M9", 581.16, 109.61], ["M9", 581.16, 113.11], ["M9", 587.41, 99.11], ["M9", 587.41, 102.61], ["M9", 587.41, 106.11], ["M9", 587.41, 109.61], ["M9", 587.41, 113.11],
    ["M9", 631.16, 99.11], ["M9", 631.16, 102.61], ["M9", 631.16, 106.11], ["M9", 631.16, 109.61], ["M9", 631.16, 113.11], ["M9", 637.41, 99.11], ["M9", 637.41, 102.61], ["M9", 637.41, 106.11], ["M9", 637.41, 109.61], ["M9", 637.41, 113.11],
    ["M9", 681.16, 99.11], ["M9", 681.16, 102.61], ["M9", 681.16, 106.11], ["M9", 681.16, 109.61], ["M9", 681.16, 113.11], ["M9", 687.41, 99.11], ["M9", 687.41, 102.61], ["M9", 687.41, 106.11], ["M9", 687.41, 109.61], ["M9", 687.41, 113.11],
    ["M9", 731.16, 99.11], ["M9", 731.16, 102.61], ["M9", 731.16, 106.11], ["M9", 731.16, 109.61], ["M9", 731.16, 113.11], ["M9", 737.41, 99.11], ["M9", 737.41, 102.61], ["M9", 737.41, 106.11], ["M9", 737.41, 109.61], ["M9", 737.41, 113.11],
    ["M9", 781.16, 99.11], ["M9", 781.16, 102.61], ["M9", 781.16, 106.11], ["M9", 781.16, 109.61], ["M9", 781.16, 113.11], ["M9", 787.41, 99.11], ["M9", 787.41, 102.61], ["M9", 787.41, 106.11], ["M9", 787.41, 109.61], ["M9", 787.41, 113.11],
    ["M9", 831.16, 99.11], ["M9", 831.16, 102.61], ["M9", 831.16, 106.11], ["M9", 831.16, 109.61], ["M9", 831.16, 113.11], ["M9", 837.41, 99.11], ["M9", 837.41, 102.61], ["M9", 837.41, 106.11], ["M9", 837.41, 109.61], ["M9", 837.41, 113.11],
    ["M9", 31.16, 149.11], ["M9", 31.16, 152.61], ["M9", 31.16, 156.11], ["M9", 37.41, 149.11], ["M9", 37.41, 152.61], ["M9", 37.41, 156.11],
    ["M9", 81.16, 149.11], ["M9", 81.16, 152.61], ["M9", 81.16, 156.11], ["M9", 87.41, 149.11], ["M9", 87.41, 152.61], ["M9", 87.41, 156.11],
    ["M9", 131.16, 149.11], ["M9", 131.16, 152.61], ["M9", 131.16, 156.11], ["M9", 137.41, 149.11], ["M9", 137.41, 152.61], ["M9", 137.41, 156.11],
    ["M9", 181.16, 149.11], ["M9", 181.16, 152.61], ["M9", 181.16, 156.11], ["M9", 187.41, 149.11], ["M9", 187.41, 152.61], ["M9", 187.41, 156.11],
    ["M9", 231.16, 149.11], ["M9", 231.16, 152.61], ["M9", 231.16, 156.11], ["M9", 237.41, 149.11], ["M9", 237.41, 152.61], ["M9", 237.41, 156.11],
    ["M9", 281.16, 149.11], ["M9", 281.16, 152.61], ["M9", 281.16, 156.11], ["M9", 287.41, 149.11], ["M9", 287.41, 152.61], ["M9", 287.41, 156.11],
    ["M9", 331.16, 149.11], ["M9", 331.16, 152.61], ["M9", 331.16, 156.11], ["M9", 337.41, 149.11], ["M9", 337.41, 152.61], ["M9", 337.41, 156.11],
    ["M9", 381.16, 149.11], ["M9", 381.16, 152.61], ["M9", 381.16, 156.11], ["M9", 387.41, 149.11], ["M9", 387.41, 152.61], ["M9", 387.41, 156.11],
    ["M9", 431.16, 149.11], ["M9", 431.16, 152.61], ["M9", 431.16, 156.11], ["M9", 437.41, 149.11], ["M9", 437.41, 152.61], ["M9", 437.41, 156.11],
    ["M9", 481.16, 149.11], ["M9", 481.16, 152.61], ["M9", 481.16, 156.11], ["M9", 487.41, 149.11], ["M9", 487.41, 152.61], ["M9", 487.41, 156.11],
    ["M9", 531.16, 149.11], ["M9", 531.16, 152.61], ["M9", 531.16, 156.11], ["M9", 537.41, 149.11], ["M9", 537.41, 152.61], ["M9", 537.41, 156.11],
    ["M9", 581.16, 149.11], ["M9", 581.16, 152.61], ["M9", 581.16, 156.11], ["M9", 587.41, 149.11], ["M9", 587.41, 152.61], ["M9", 587.41, 156.11],
    ["M9", 631.16, 149.11], ["M9", 631.16, 152.61], ["M9", 631.16, 156.11], ["M9", 637.41, 149.11], ["M9", 637.41, 152.61], ["M9", 637.41, 156.11],
    ["M9", 681.16, 149.11], ["M9", 681.16, 152.61], ["M9", 681.16, 156.11], ["M9", 687.41, 149.11], ["M9", 687.41, 152.61], ["M9", 687.41, 156.11],
    ["M9", 731.16, 149.11], ["M9", 731.16, 152.61], ["M9", 731.16, 156.11], ["M9", 737.41, 149.11], ["M9", 737.41, 152.61], ["M9", 737.41, 156.11],
    ["M9", 781.16, 149.11], ["M9", 781.16, 152.61], ["M9", 781.16, 156.11], ["M9", 787.41, 149.11], ["M9", 787.41, 152.61], ["M9", 787.41, 156.11],
    ["M9", 831.16, 149.11], ["M9", 831.16, 152.61], ["M9", 831.16, 156.11], ["M9", 837.41, 149.11], ["M9", 837.41, 152.61], ["M9", 837.41, 156.11],
]
