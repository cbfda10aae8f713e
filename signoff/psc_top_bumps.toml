# supply feed points, written by flow/bumps_top.py from the routed DEF: the bumps above the block,
# 16 um squares on a 50 um grid of each rail with VSS offset by 25 um in x and y, each feeding its
# rail's M9 strap under it at points at most 4 um apart (Specification, Power)
[power]
sources.VDD = [
    ["M9", 9.29, 19.68], ["M9", 9.29, 23.18], ["M9", 9.29, 26.68], ["M9", 9.29, 30.18], ["M9", 9.29, 33.68], ["M9", 15.54, 19.68], ["M9", 15.54, 23.18], ["M9", 15.54, 26.68], ["M9", 15.54, 30.18], ["M9", 15.54, 33.68],
    ["M9", 59.28, 19.68], ["M9", 59.28, 23.18], ["M9", 59.28, 26.68], ["M9", 59.28, 30.18], ["M9", 59.28, 33.68], ["M9", 65.53, 19.68], ["M9", 65.53, 23.18], ["M9", 65.53, 26.68], ["M9", 65.53, 30.18], ["M9", 65.53, 33.68],
    ["M9", 109.28, 19.68], ["M9", 109.28, 23.18], ["M9", 109.28, 26.68], ["M9", 109.28, 30.18], ["M9", 109.28, 33.68], ["M9", 115.53, 19.68], ["M9", 115.53, 23.18], ["M9", 115.53, 26.68], ["M9", 115.53, 30.18], ["M9", 115.53, 33.68],
    ["M9", 159.28, 19.68], ["M9", 159.28, 23.18], ["M9", 159.28, 26.68], ["M9", 159.28, 30.18], ["M9", 159.28, 33.68], ["M9", 165.53, 19.68], ["M9", 165.53, 23.18], ["M9", 165.53, 26.68], ["M9", 165.53, 30.18], ["M9", 165.53, 33.68],
    ["M9", 209.28, 19.68], ["M9", 209.28, 23.18], ["M9", 209.28, 26.68], ["M9", 209.28, 30.18], ["M9", 209.28, 33.68], ["M9", 215.53, 19.68], ["M9", 215.53, 23.18], ["M9", 215.53, 26.68], ["M9", 215.53, 30.18], ["M9", 215.53, 33.68],
    ["M9", 259.29, 19.68], ["M9", 259.29, 23.18], ["M9", 259.29, 26.68], ["M9", 259.29, 30.18], ["M9", 259.29, 33.68], ["M9", 265.54, 19.68], ["M9", 265.54, 23.18], ["M9", 265.54, 26.68], ["M9", 265.54, 30.18], ["M9", 265.54, 33.68],
    ["M9", 309.29, 19.68], ["M9", 309.29, 23.18], ["M9", 309.29, 26.68], ["M9", 309.29, 30.18], ["M9", 309.29, 33.68], ["M9", 315.54, 19.68], ["M9", 315.54, 23.18], ["M9", 315.54, 26.68], ["M9", 315.54, 30.18], ["M9", 315.54, 33.68],
    ["M9", 359.29, 19.68], ["M9", 359.29, 23.18], ["M9", 359.29, 26.68], ["M9", 359.29, 30.18], ["M9", 359.29, 33.68], ["M9", 365.54, 19.68], ["M9", 365.54, 23.18], ["M9", 365.54, 26.68], ["M9", 365.54, 30.18], ["M9", 365.54, 33.68],
    ["M9", 409.29, 19.68], ["M9", 409.29, 23.18], ["M9", 409.29, 26.68], ["M9", 409.29, 30.18], ["M9", 409.29, 33.68], ["M9", 415.54, 19.68], ["M9", 415.54, 23.18], ["M9", 415.54, 26.68], ["M9", 415.54, 30.18], ["M9", 415.54, 33.68],
    ["M9", 459.29, 19.68], ["M9", 459.29, 23.18], ["M9", 459.29, 26.68], ["M9", 459.29, 30.18], ["M9", 459.29, 33.68], ["M9", 465.54, 19.68], ["M9", 465.54, 23.18], ["M9", 465.54, 26.68], ["M9", 465.54, 30.18], ["M9", 465.54, 33.68],
    ["M9", 509.29, 19.68], ["M9", 509.29, 23.18], ["M9", 509.29, 26.68], ["M9", 509.29, 30.18], ["M9", 509.29, 33.68], ["M9", 515.53, 19.68], ["M9", 515.53, 23.18], ["M9", 515.53, 26.68], ["M9", 515.53, 30.18], ["M9", 515.53, 33.68],
    ["M9", 559.28, 19.68], ["M9", 559.28, 23.18], ["M9", 559.28, 26.68], ["M9", 559.28, 30.18], ["M9", 559.28, 33.68], ["M9", 565.53, 19.68], ["M9", 565.53, 23.18], ["M9", 565.53, 26.68], ["M9", 565.53, 30.18], ["M9", 565.53, 33.68],
    ["M9", 609.28, 19.68], ["M9", 609.28, 23.18], ["M9", 609.28, 26.68], ["M9", 609.28, 30.18], ["M9", 609.28, 33.68], ["M9", 615.53, 19.68], ["M9", 615.53, 23.18], ["M9", 615.53, 26.68], ["M9", 615.53, 30.18], ["M9", 615.53, 33.68],
    ["M9", 659.28, 19.68], ["M9", 659.28, 23.18], ["M9", 659.28, 26.68], ["M9", 659.28, 30.18], ["M9", 659.28, 33.68], ["M9", 665.53, 19.68], ["M9", 665.53, 23.18], ["M9", 665.53, 26.68], ["M9", 665.53, 30.18], ["M9", 665.53, 33.68],
    ["M9", 709.28, 19.68], ["M9", 709.28, 23.18], ["M9", 709.28, 26.68], ["M9", 709.28, 30.18], ["M9", 709.28, 33.68], ["M9", 715.53, 19.68], ["M9", 715.53, 23.18], ["M9", 715.53, 26.68], ["M9", 715.53, 30.18], ["M9", 715.53, 33.68],
    ["M9", 759.28, 19.68], ["M9", 759.28, 23.18], ["M9", 759.28, 26.68], ["M9", 759.28, 30.18], ["M9", 759.28, 33.68], ["M9", 765.53, 19.68], ["M9", 765.53, 23.18], ["M9", 765.53, 26.68], ["M9", 765.53, 30.18], ["M9", 765.53, 33.68],
    ["M9", 9.29, 69.68], ["M9", 9.29, 73.18], ["M9", 9.29, 76.68], ["M9", 9.29, 80.18], ["M9", 9.29, 83.68], ["M9", 15.54, 69.68], ["M9", 15.54, 73.18], ["M9", 15.54, 76.68], ["M9", 15.54, 80.18], ["M9", 15.54, 83.68],
    ["M9", 59.28, 69.68], ["M9", 59.28, 73.18], ["M9", 59.28, 76.68], ["M9", 59.28, 80.18], ["M9", 59.28, 83.68], ["M9", 65.53, 69.68], ["M9", 65.53, 73.18], ["M9", 65.53, 76.68], ["M9", 65.53, 80.18], ["M9", 65.53, 83.68],
    ["M9", 109.28, 69.68], ["M9", 109.28, 73.18], ["M9", 109.28, 76.68], ["M9", 109.28, 80.18], ["M9", 109.28, 83.68], ["M9", 115.53, 69.68], ["M9", 115.53, 73.18], ["M9", 115.53, 76.68], ["M9", 115.53, 80.18], ["M9", 115.53, 83.68],
    ["M9", 159.28, 69.68], ["M9", 159.28, 73.18], ["M9", 159.28, 76.68], ["M9", 159.28, 80.18], ["M9", 159.28, 83.68], ["M9", 165.53, 69.68], ["M9", 165.53, 73.18], ["M9", 165.53, 76.68], ["M9", 165.53, 80.18], ["M9", 165.53, 83.68],
    ["M9", 209.28, 69.68], ["M9", 209.28, 73.18], ["M9", 209.28, 76.68], ["M9", 209.28, 80.18], ["M9", 209.28, 83.68], ["M9", 215.53, 69.68], ["M9", 215.53, 73.18], ["M9", 215.53, 76.68], ["M9", 215.53, 80.18], ["M9", 215.53, 83.68],
    ["M9", 259.29, 69.68], ["M9", 259.29, 73.18], ["M9", 259.29, 76.68], ["M9", 259.29, 80.18], ["M9", 259.29, 83.68], ["M9", 265.54, 69.68], ["M9", 265.54, 73.18], ["M9", 265.54, 76.68], ["M9", 265.54, 80.18], ["M9", 265.54, 83.68],
    ["M9", 309.29, 69.68], ["M9", 309.29, 73.18], ["M9", 309.29, 76.68], ["M9", 309.29, 80.18], ["M9", 309.29, 83.68], ["M9", 315.54, 69.68], ["M9", 315.54, 73.18], ["M9", 315.54, 76.68], ["M9", 315.54, 80.18], ["M9", 315.54, 83.68],
    ["M9", 359.29, 69.68], ["M9", 359.29, 73.18], ["M9", 359.29, 76.68], ["M9", 359.29, 80.18], ["M9", 359.29, 83.68], ["M9", 365.54, 69.68], ["M9", 365.54, 73.18], ["M9", 365.54, 76.68], ["M9", 365.54, 80.18], ["M9", 365.54, 83.68],
    ["M9", 409.29, 69.68], ["M9", 409.29, 73.18], ["M9", 409.29, 76.68], ["M9", 409.29, 80.18], ["M9", 409.29, 83.68], ["M9", 415.54, 69.68], ["M9", 415.54, 73.18], ["M9", 415.54, 76.68], ["M9", 415.54, 80.18], ["M9", 415.54, 83.68],
    ["M9", 459.29, 69.68], ["M9", 459.29, 73.18], ["M9", 459.29, 76.68], ["M9", 459.29, 80.18], ["M9", 459.29, 83.68], ["M9", 465.54, 69.68], ["M9", 465.54, 73.18], ["M9", 465.54, 76.68], ["M9", 465.54, 80.18], ["M9", 465.54, 83.68],
    ["M9", 509.29, 69.68], ["M9", 509.29, 73.18], ["M9", 509.29, 76.68], ["M9", 509.29, 80.18], ["M9", 509.29, 83.68], ["M9", 515.53, 69.68], ["M9", 515.53, 73.18], ["M9", 515.53, 76.68], ["M9", 515.53, 80.18], ["M9", 515.53, 83.68],
    ["M9", 559.28, 69.68], ["M9", 559.28, 73.18], ["M9", 559.28, 76.68], ["M9", 559.28, 80.18], ["M9", 559.28, 83.68], ["M9", 565.53, 69.68], ["M9", 565.53, 73.18], ["M9", 565.53, 76.68], ["M9", 565.53, 80.18], ["M9", 565.53, 83.68],
    ["M9", 609.28, 69.68], ["M9", 609.28, 73.18], ["M9", 609.28, 76.68], ["M9", 609.28, 80.18], ["M9", 609.28, 83.68], ["M9", 615.53, 69.68], ["M9", 615.53, 73.18], ["M9", 615.53, 76.68], ["M9", 615.53, 80.18], ["M9", 615.53, 83.68],
    ["M9", 659.28, 69.68], ["M9", 659.28, 73.18], ["M9", 659.28, 76.68], ["M9", 659.28, 80.18], ["M9", 659.28, 83.68], ["M9", 665.53, 69.68], ["M9", 665.53, 73.18], ["M9", 665.53, 76.68], ["M9", 665.53, 80.18], ["M9", 665.53, 83.68],
    ["M9", 709.28, 69.68], ["M9", 709.28, 73.18], ["M9", 709.28, 76.68], ["M9", 709.28, 80.18], ["M9", 709.28, 83.68], ["M9", 715.53, 69.68], ["M9", 715.53, 73.18], ["M9", 715.53, 76.68], ["M9", 715.53, 80.18], ["M9", 715.53, 83.68],
    ["M9", 759.28, 69.68], ["M9", 759.28, 73.18], ["M9", 759.28, 76.68], ["M9", 759.28, 80.18], ["M9", 759.28, 83.68], ["M9", 765.53, 69.68], ["M9", 765.53, 73.18], ["M9", 765.53, 76.68], ["M9", 765.53, 80.18], ["M9", 765.53, 83.68],
    ["M9", 9.29, 119.68], ["M9", 9.29, 123.18], ["M9", 9.29, 126.68], ["M9", 9.29, 130.18], ["M9", 9.29, 133.68], ["M9", 15.54, 119.68], ["M9", 15.54, 123.18], ["M9", 15.54, 126.68], ["M9", 15.54, 130.18], ["M9", 15.54, 133.68],
    ["M9", 59.28, 119.68], ["M9", 59.28, 123.18], ["M9", 59.28, 126.68], ["M9", 59.28, 130.18], ["M9", 59.28, 133.68], ["M9", 65.53, 119.68], ["M9", 65.53, 123.18], ["M9", 65.53, 126.68], ["M9", 65.53, 130.18], ["M9", 65.53, 133.68],
    ["M9", 109.28, 119.68], ["M9", 109.28, 123.18], ["M9", 109.28, 126.68], ["M9", 109.28, 130.18], ["M9", 109.28, 133.68], ["M9", 115.53, 119.68], ["M9", 115.53, 123.18], ["M9", 115.53, 126.68], ["M9", 115.53, 130.18], ["M9", 115.53, 133.68],
    ["M9", 159.28, 119.68], ["M9", 159.28, 123.18], ["M9", 159.28, 126.68], ["M9", 159.28, 130.18], ["M9", 159.28, 133.68], ["M9", 165.53, 119.68], ["M9", 165.53, 123.18], ["M9", 165.53, 126.68], ["M9", 165.53, 130.18], ["M9", 165.53, 133.68],
    ["M9", 209.28, 119.68], ["M9", 209.28, 123.18], ["M9", 209.28, 126.68], ["M9", 209.28, 130.18], ["M9", 209.28, 133.68], ["M9", 215.53, 119.68], ["M9", 215.53, 123.18], ["M9", 215.53, 126.68], ["M9", 215.53, 130.18], ["M9", 215.53, 133.68],
    ["M9", 259.29, 119.68], ["M9", 259.29, 123.18], ["M9", 259.29, 126.68], ["M9", 259.29, 130.18], ["M9", 259.29, 133.68], ["M9", 265.54, 119.68], ["M9", 265.54, 123.18], ["M9", 265.54, 126.68], ["M9", 265.54, 130.18], ["M9", 265.54, 133.68],
    ["M9", 309.29, 119.68], ["M9", 309.29, 123.18], ["M9", 309.29, 126.68], ["M9", 309.29, 130.18], ["M9", 309.29, 133.68], ["M9", 315.54, 119.68], ["M9", 315.54, 123.18], ["M9", 315.54, 126.68], ["M9", 315.54, 130.18], ["M9", 315.54, 133.68],
    ["M9", 359.29, 119.68], ["M9", 359.29, 123.18], ["M9", 359.29, 126.68], ["M9", 359.29, 130.18], ["M9", 359.29, 133.68], ["M9", 365.54, 119.68], ["M9", 365.54, 123.18], ["M9", 365.54, 126.68], ["M9", 365.54, 130.18], ["M9", 365.54, 133.68],
    ["M9", 409.29, 119.68], ["M9", 409.29, 123.18], ["M9", 409.29, 126.68], ["M9", 409.29, 130.18], ["M9", 409.29, 133.68], ["M9", 415.54, 119.68], ["M9", 415.54, 123.18], ["M9", 415.54, 126.68], ["M9", 415.54, 130.18], ["M9", 415.54, 133.68],
    ["M9", 459.29, 119.68], ["M9", 459.29, 123.18], ["M9", 459.29, 126.68], ["M9", 459.29, 130.18], ["M9", 459.29, 133.68], ["M9", 465.54, 119.68], ["M9", 465.54, 123.18], ["M9", 465.54, 126.68], ["M9", 465.54, 130.18], ["M9", 465.54, 133.68],
    ["M9", 509.29, 119.68], ["M9", 509.29, 123.18], ["M9", 509.29, 126.68], ["M9", 509.29, 130.18], ["M9", 509.29, 133.68], ["M9", 515.53, 119.68], ["M9", 515.53, 123.18], ["M9", 515.53, 126.68], ["M9", 515.53, 130.18], ["M9", 515.53, 133.68],
    ["M9", 559.28, 119.68], ["M9", 559.28, 123.18], ["M9", 559.28, 126.68], ["M9", 559.28, 130.18], ["M9", 559.28, 133.68], ["M9", 565.53, 119.68], ["M9", 565.53, 123.18], ["M9", 565.53, 126.68], ["M9", 565.53, 130.18], ["M9", 565.53, 133.68],
    ["M9", 609.28, 119.68], ["M9", 609.28, 123.18], ["M9", 609.28, 126.68], ["M9", 609.28, 130.18], ["M9", 609.28, 133.68], ["M9", 615.53, 119.68], ["M9", 615.53, 123.18], ["M9", 615.53, 126.68], ["M9", 615.53, 130.18], ["M9", 615.53, 133.68],
    ["M9", 659.28, 119.68], ["M9", 659.28, 123.18], ["M9", 659.28, 126.68], ["M9", 659.28, 130.18], ["M9", 659.28, 133.68], ["M9", 665.53, 119.68], ["M9", 665.53, 123.18], ["M9", 665.53, 126.68], ["M9", 665.53, 130.18], ["M9", 665.53, 133.68],
    ["M9", 709.28, 119.68], ["M9", 709.28, 123.18], ["M9", 709.28, 126.68], ["M9", 709.28, 130.18], ["M9", 709.28, 133.68], ["M9", 715.53, 119.68], ["M9", 715.53, 123.18], ["M9", 715.53, 126.68], ["M9", 715.53, 130.18], ["M9", 715.53, 133.68],
    ["M9", 759.28, 119.68], ["M9", 759.28, 123.18], ["M9", 759.28, 126.68], ["M9", 759.28, 130.18], ["M9", 759.28, 133.68], ["M9", 765.53, 119.68], ["M9", 765.53, 123.18], ["M9", 765.53, 126.68], ["M9", 765.53, 130.18], ["M9", 765.53, 133.68],
]
sources.VSS = [
    ["M9", 31.16, 5.18], ["M9", 31.16, 8.68], ["M9", 37.41, 5.18], ["M9", 37.41, 8.68],
    ["M9", 81.16, 5.18], ["M9", 81.16, 8.68], ["M9", 87.41, 5.18], ["M9", 87.41, 8.68],
    ["M9", 131.16, 5.18], ["M9", 131.16, 8.68], ["M9", 137.41, 5.18], ["M9", 137.41, 8.68],
    ["M9", 181.16, 5.18], ["M9", 181.16, 8.68], ["M9", 187.41, 5.18], ["M9", 187.41, 8.68],
    ["M9", 231.16, 5.18], ["M9", 231.16, 8.68], ["M9", 237.41, 5.18], ["M9", 237.41, 8.68],
    ["M9", 281.16, 5.18], ["M9", 281.16, 8.68], ["M9", 287.41, 5.18], ["M9", 287.41, 8.68],
    ["M9", 331.16, 5.18], ["M9", 331.16, 8.68], ["M9", 337.41, 5.18], ["M9", 337.41, 8.68],
    ["M9", 381.16, 5.18], ["M9", 381.16, 8.68], ["M9", 387.41, 5.18], ["M9", 387.41, 8.68],
    ["M9", 431.16, 5.18], ["M9", 431.16, 8.68], ["M9", 437.41, 5.18], ["M9", 437.41, 8.68],
    ["M9", 481.16, 5.18], ["M9", 481.16, 8.68], ["M9", 487.41, 5.18], ["M9", 487.41, 8.68],
    ["M9", 531.16, 5.18], ["M9", 531.16, 8.68], ["M9", 537.41, 5.18], ["M9", 537.41, 8.68],
    ["M9", 581.16, 5.18], ["M9", 581.16, 8.68], ["M9", 587.41, 5.18], ["M9", 587.41, 8.68],
    ["M9", 631.16, 5.18], ["M9", 631.16, 8.68], ["M9", 637.41, 5.18], ["M9", 637.41, 8.68],
    ["M9", 681.16, 5.18], ["M9", 681.16, 8.68], ["M9", 687.41, 5.18], ["M9", 687.41, 8.68],
    ["M9", 731.16, 5.18], ["M9", 731.16, 8.68], ["M9", 737.41, 5.18], ["M9", 737.41, 8.68],
    ["M9", 781.16, 5.18], ["M9", 781.16, 8.68], ["M9", 787.41, 5.18], ["M9", 787.41, 8.68],
    ["M9", 31.16, 44.68], ["M9", 31.16, 48.18], ["M9", 31.16, 51.68], ["M9", 31.16, 55.18], ["M9", 31.16, 58.68], ["M9", 37.41, 44.68], ["M9", 37.41, 48.18], ["M9", 37.41, 51.68], ["M9", 37.41, 55.18], ["M9", 37.41, 58.68],
    ["M9", 81.16, 44.68], ["M9", 81.16, 48.18], ["M9", 81.16, 51.68], ["M9", 81.16, 55.18], ["M9", 81.16, 58.68], ["M9", 87.41, 44.68], ["M9", 87.41, 48.18], ["M9", 87.41, 51.68], ["M9", 87.41, 55.18], ["M9", 87.41, 58.68],
    ["M9", 131.16, 44.68], ["M9", 131.16, 48.18], ["M9", 131.16, 51.68], ["M9", 131.16, 55.18], ["M9", 131.16, 58.68], ["M9", 137.41, 44.68], ["M9", 137.41, 48.18], ["M9", 137.41, 51.68], ["M9", 137.41, 55.18], ["M9", 137.41, 58.68],
    ["M9", 181.16, 44.68], ["M9", 181.16, 48.18], ["M9", 181.16, 51.68], ["M9", 181.16, 55.18], ["M9", 181.16, 58.68], ["M9", 187.41, 44.68], ["M9", 187.41, 48.18], ["M9", 187.41, 51.68], ["M9", 187.41, 55.18], ["M9", 187.41, 58.68],
    ["M9", 231.16, 44.68], ["M9", 231.16, 48.18], ["M9", 231.16, 51.68], ["M9", 231.16, 55.18], ["M9", 231.16, 58.68], ["M9", 237.41, 44.68], ["M9", 237.41, 48.18], ["M9", 237.41, 51.68], ["M9", 237.41, 55.18], ["M9", 237.41, 58.68],
    ["M9", 281.16, 44.68], ["M9", 281.16, 48.18], ["M9", 281.16, 51.68], ["M9", 281.16, 55.18], ["M9", 281.16, 58.68], ["M9", 287.41, 44.68], ["M9", 287.41, 48.18], ["M9", 287.41, 51.68], ["M9", 287.41, 55.18], ["M9", 287.41, 58.68],
    ["M9", 331.16, 44.68], ["M9", 331.16, 48.18], ["M9", 331.16, 51.68], ["M9", 331.16, 55.18], ["M9", 331.16, 58.68], ["M9", 337.41, 44.68], ["M9", 337.41, 48.18], ["M9", 337.41, 51.68], ["M9", 337.41, 55.18], ["M9", 337.41, 58.68],
    ["M9", 381.16, 44.68], ["M9", 381.16, 48.18], ["M9", 381.16, 51.68], ["M9", 381.16, 55.18], ["M9", 381.16, 58.68], ["M9", 387.41, 44.68], ["M9", 387.41, 48.18], ["M9", 387.41, 51.68], ["M9", 387.41, 55.18], ["M9", 387.41, 58.68],
    ["M9", 431.16, 44.68], ["M9", 431.16, 48.18], ["M9", 431.16, 51.68], ["M9", 431.16, 55.18], ["M9", 431.16, 58.68], ["M9", 437.41, 44.68], ["M9", 437.41, 48.18], ["M9", 437.41, 51.68], ["M9", 437.41, 55.18], ["M9", 437.41, 58.68],
    ["M9", 481.16, 44.68], ["M9", 481.16, 48.18], ["M9", 481.16, 51.68], ["M9", 481.16, 55.18], ["M9", 481.16, 58.68], ["M9", 487.41, 44.68], ["M9", 487.41, 48.18], ["M9", 487.41, 51.68], ["M9", 487.41, 55.18], ["M9", 487.41, 58.68],
    ["M9", 531.16, 44.68], ["M9", 531.16, 48.18], ["M9", 531.16, 51.68], ["M9", 531.16, 55.18], ["M9", 531.16, 58.68], ["M9", 537.41, 44.68], ["M9", 537.41, 48.18], ["M9", 537.41, 51.68], ["M9", 537.41, 55.18], ["M9", 537.41, 58.68],
    ["M9", 581.16, 44.68], ["M9", 581.16, 48.18], ["M9", 581.16, 51.68], ["M9", 581.16, 55.18], ["M9", 581.16, 58.68], ["M9", 587.41, 44.68], ["M9", 587.41, 48.18], ["M9", 587.41, 51.68], ["M9", 587.41, 55.18], ["M9", 587.41, 58.68],
    ["M9", 631.16, 44.68], ["M9", 631.16, 48.18], ["M9", 631.16, 51.68], ["M9", 631.16, 55.18], ["M9", 631.16, 58.68], ["M9", 637.41, 44.68], ["M9", 637.41, 48.18], ["M9", 637.41, 51.68], ["M9", 637.41, 55.18], ["M9", 637.41, 58.68],
    ["M9", 681.16, 44.68], ["M9", 681.16, 48.18], ["M9", 681.16, 51.68], ["M9", 681.16, 55.18], ["M9", 681.16, 58.68], ["M9", 687.41, 44.68], ["M9", 687.41, 48.18], ["M9", 687.41, 51.68], ["M9", 687.41, 55.18], ["M9", 687.41, 58.68],
    ["M9", 731.16, 44.68], ["M9", 731.16, 48.18], ["M9", 731.16, 51.68], ["M9", 731.16, 55.18], ["M9", 731.16, 58.68], ["M9", 737.41, 44.68], ["M9", 737.41, 48.18], ["M9", 737.41, 51.68], ["M9", 737.41, 55.18], ["M9", 737.41, 58.68],
    ["M9", 781.16, 44.68], ["M9", 781.16, 48.18], ["M9", 781.16, 51.68], ["M9", 781.16, 55.18], ["M9", 781.16, 58.68], ["M9", 787.41, 44.68], ["M9", 787.41, 48.18], ["M9", 787.41, 51.68], ["M9", 787.41, 55.18], ["M9", 787.41, 58.68],
    ["M9", 31.16, 94.68], ["M9", 31.16, 98.18], ["M9", 31.16, 101.68], ["M9", 31.16, 105.18], ["M9", 31.16, 108.68], ["M9", 37.41, 94.68], ["M9", 37.41, 98.18], ["M9", 37.41, 101.68], ["M9", 37.41, 105.18], ["M9", 37.41, 108.68],
    ["M9", 81.16, 94.68], ["M9", 81.16, 98.18], ["M9", 81.16, 101.68], ["M9", 81.16, 105.18], ["M9", 81.16, 108.68], ["M9", 87.41, 94.68], ["M9", 87.41, 98.18], ["M9", 87.41, 101.68], ["M9", 87.41, 105.18], ["M9", 87.41, 108.68],
    ["M9", 131.16, 94.68], ["M9", 131.16, 98.18], ["M9", 131.16, 101.68], ["M9", 131.16, 105.18], ["M9", 131.16, 108.68], ["M9", 137.41, 94.68], ["M9", 137.41, 98.18], ["M9", 137.41, 101.68], ["M9", 137.41, 105.18], ["M9", 137.41, 108.68],
    ["M9", 181.16, 94.68], ["M9", 181.16, 98.18], ["M9", 181.16, 101.68], ["M9", 181.16, 105.18], ["M9", 181.16, 108.68], ["M9", 187.41, 94.68], ["M9", 187.41, 98.18], ["M9", 187.41, 101.68], ["M9", 187.41, 105.18], ["M9", 187.41, 108.68],
    ["M9", 231.16, 94.68], ["M9", 231.16, 98.18], ["M9", 231.16, 101.68], ["M9", 231.16, 105.18], ["M9", 231.16, 108.68], ["M9", 237.41, 94.68], ["M9", 237.41, 98.18], ["M9", 237.41, 101.68], ["M9", 237.41, 105.18], ["M9", 237.41, 108.68],
    ["M9", 281.16, 94.68], ["M9", 281.16, 98.18], ["M9", 281.16, 101.68], ["M9", 281.16, 105.18], ["M9", 281.16, 108.68], ["M9", 287.41, 94.68], ["M9", 287.41, 98.18], ["M9", 287.41, 101.68], ["M9", 287.41, 105.18], ["M9", 287.41, 108.68],
    ["M9", 331.16, 94.68], ["M9", 331.16, 98.18], ["M9", 331.16, 101.68], ["M9", 331.16, 105.18], ["M9", 331.16, 108.68], ["M9", 337.41, 94.68], ["M9", 337.41, 98.18], ["M9", 337.41, 101.68], ["M9", 337.41, 105.18], ["M9", 337.41, 108.68],
    ["M9", 381.16, 94.68], ["M9", 381.16, 98.18], ["M9", 381.16, 101.68], ["M9", 381.16, 105.18], ["M9", 381.16, 108.68], ["M9", 387.41, 94.68], ["M9", 387.41, 98.18], ["M9", 387.41, 101.68], ["M9", 387.41, 105.18], ["M9", 387.41, 108.68],
    ["M9", 431.16, 94.68], ["M9", 431.16, 98.18], ["M9", 431.16, 101.68], ["M9", 431.16, 105.18], ["M9", 431.16, 108.68], ["M9", 437.41, 94.68], ["M9", 437.41, 98.18], ["M9", 437.41, 101.68], ["M9", 437.41, 105.18], ["M9", 437.41, 108.68],
    ["M9", 481.16, 94.68], ["M9", 481.16, 98.18], ["M9", 481.16, 101.68], ["M9", 481.16, 105.18], ["M9", 481.16, 108.68], ["M9", 487.41, 94.68], ["M9", 487.41, 98.18], ["M9", 487.41, 101.68], ["M9", 487.41, 105.18], ["M9", 487.41, 108.68],
    ["M9", 531.16, 94.68], ["M9", 531.16, 98.18], ["M9", 531.16, 101.68], ["M9", 531.16, 105.18], ["M9", 531.16, 108.68], ["M9", 537.41, 94.68], ["M9", 537.41, 98.18], ["M9", 537.41, 101.68], ["M9", 537.41, 105.18], ["M9", 537.41, 108.68],
    ["M9", 581.16, 94.68], ["M9", 581.16, 98.18], ["M9", 581.16, 101.68], ["M9", 581.16, 105.18], ["M9", 581.16, 108.68], ["M9", 587.41, 94.68], ["M9", 587.41, 98.18], ["M9", 587.41, 101.68], ["M9", 587.41, 105.18], ["M9", 587.41, 108.68],
    ["M9", 631.16, 94.68], ["M9", 631.16, 98.18], ["M9", 631.16, 101.68], ["M9", 631.16, 105.18], ["M9", 631.16, 108.68], ["M9", 637.41, 94.68], ["M9", 637.41, 98.18], ["M9", 637.41, 101.68], ["M9", 637.41, 105.18], ["M9", 637.41, 108.68],
    ["M9", 681.16, 94.68], ["M9", 681.16, 98.18], ["M9", 681.16, 101.68], ["M9", 681.16, 105.18], ["M9", 681.16, 108.68], ["M9", 687.41, 94.68], ["M9", 687.41, 98.18], ["M9", 687.41, 101.68], ["M9", 687.41, 105.18], ["M9", 687.41, 108.68],
    ["M9", 731.16, 94.68], ["M9", 731.16, 98.18], ["M9", 731.16, 101.68], ["M9", 731.16, 105.18], ["M9", 731.16, 108.68], ["M9", 737.41, 94.68], ["M9", 737.41, 98.18], ["M9", 737.41, 101.68], ["M9", 737.41, 105.18], ["M9", 737.41, 108.68],
    ["M9", 781.16, 94.68], ["M9", 781.16, 98.18], ["M9", 781.16, 101.68], ["M9", 781.16, 105.18], ["M9", 781.16, 108.68], ["M9", 787.41, 94.68], ["M9", 787.41, 98.18], ["M9", 787.41, 101.68], ["M9", 787.41, 105.18], ["M9", 787.41, 108.68],
    ["M9", 31.16, 144.68], ["M9", 31.16, 148.18], ["M9", 37.41, 144.68], ["M9", 37.41, 148.18],
    ["M9", 81.16, 144.68], ["M9", 81.16, 148.18], ["M9", 87.41, 144.68], ["M9", 87.41, 148.18],
    ["M9", 131.16, 144.68], ["M9", 131.16, 148.18], ["M9", 137.41, 144.68], ["M9", 137.41, 148.18],
    ["M9", 181.16, 144.68], ["M9", 181.16, 148.18], ["M9", 187.41, 144.68], ["M9", 187.41, 148.18],
    ["M9", 231.16, 144.68], ["M9", 231.16, 148.18], ["M9", 237.41, 144.68], ["M9", 237.41, 148.18],
    ["M9", 281.16, 144.68], ["M9", 281.16, 148.18], ["M9", 287.41, 144.68], ["M9", 287.41, 148.18],
    ["M9", 331.16, 144.68], ["M9", 331.16, 148.18], ["M9", 337.41, 144.68], ["M9", 337.41, 148.18],
    ["M9", 381.16, 144.68], ["M9", 381.16, 148.18], ["M9", 387.41, 144.68], ["M9", 387.41, 148.18],
    ["M9", 431.16, 144.68], ["M9", 431.16, 148.18], ["M9", 437.41, 144.68], ["M9", 437.41, 148.18],
    ["M9", 481.16, 144.68], ["M9", 481.16, 148.18], ["M9", 487.41, 144.68], ["M9", 487.41, 148.18],
    ["M9", 531.16, 144.68], ["M9", 531.16, 148.18], ["M9", 537.41, 144.68], ["M9", 537.41, 148.18],
    ["M9", 581.16, 144.68], ["M9", 581.16, 148.18], ["M9", 587.41, 144.68], ["M9", 587.41, 148.18],
    ["M9", 631.16, 144.68], ["M9", 631.16, 148.18], ["M9", 637.41, 144.68], ["M9", 637.41, 148.18],
    ["M9", 681.16, 144.68], ["M9", 681.16, 148.18], ["M9", 687.41, 144.68], ["M9", 687.41, 148.18],
    ["M9", 731.16, 144.68], ["M9", 731.16, 148.18], ["M9", 737.41, 144.68], ["M9", 737.41, 148.18],
    ["M9", 781.16, 144.68], ["M9", 781.16, 148.18], ["M9", 787.41, 144.68], ["M9", 787.41, 148.18],
]
