# Written by flow/thrasher_dpc/power.tcl: the top's bumps as feed points on M9.
[power]
sources.VDD = [["M9", 10.000, 6.500], ["M9", 10.000, 8.500], ["M9", 10.000, 10.500], ["M9", 10.000, 12.500], ["M9", 10.000, 14.500], ["M9", 10.000, 16.500], ["M9", 10.000, 18.500], ["M9", 10.000, 20.500], ["M9", 10.000, 54.500], ["M9", 10.000, 56.500], ["M9", 10.000, 58.500], ["M9", 10.000, 60.500], ["M9", 10.000, 62.500], ["M9", 10.000, 64.500], ["M9", 10.000, 66.500], ["M9", 10.000, 68.500], ["M9", 10.000, 70.500], ["M9", 10.000, 104.500], ["M9", 10.000, 106.500], ["M9", 10.000, 108.500], ["M9", 10.000, 110.500], ["M9", 10.000, 112.500], ["M9", 10.000, 114.500], ["M9", 10.000, 116.500], ["M9", 10.000, 118.500], ["M9", 10.000, 120.500], ["M9", 10.000, 154.500], ["M9", 10.000, 156.500], ["M9", 10.000, 158.500], ["M9", 10.000, 160.500], ["M9", 10.000, 162.500], ["M9", 10.000, 164.500], ["M9", 10.000, 166.500], ["M9", 10.000, 168.500], ["M9", 10.000, 170.500], ["M9", 10.000, 204.500], ["M9", 10.000, 206.500], ["M9", 10.000, 208.500], ["M9", 10.000, 210.500], ["M9", 10.000, 212.500], ["M9", 10.000, 214.500], ["M9", 10.000, 216.500], ["M9", 10.000, 218.500], ["M9", 10.000, 220.500], ["M9", 10.000, 254.500], ["M9", 10.000, 256.500], ["M9", 10.000, 258.500], ["M9", 10.000, 260.500], ["M9", 10.000, 262.500], ["M9", 10.000, 264.500], ["M9", 10.000, 266.500], ["M9", 10.000, 268.500], ["M9", 10.000, 270.500], ["M9", 10.000, 304.500], ["M9", 10.000, 306.500], ["M9", 10.000, 308.500], ["M9", 10.000, 310.500], ["M9", 10.000, 312.500], ["M9", 10.000, 314.500], ["M9", 10.000, 316.500], ["M9", 10.000, 318.500], ["M9", 10.000, 320.500], ["M9", 10.000, 354.500], ["M9", 10.000, 356.500], ["M9", 10.000, 358.500], ["M9", 10.000, 360.500], ["M9", 10.000, 362.500], ["M9", 10.000, 364.500], ["M9", 10.000, 366.500], ["M9", 10.000, 368.500], ["M9", 10.000, 370.500], ["M9", 10.000, 404.500], ["M9", 10.000, 406.500], ["M9", 10.000, 408.500], ["M9", 10.000, 410.500], ["M9", 10.000, 412.500], ["M9", 10.000, 414.500], ["M9", 10.000, 416.500], ["M9", 10.000, 418.500], ["M9", 10.000, 420.500], ["M9", 10.000, 454.500], ["M9", 10.000, 456.500], ["M9", 10.000, 458.500], ["M9", 10.000, 460.500], ["M9", 10.000, 462.500], ["M9", 10.000, 464.500], ["M9", 10.000, 466.500], ["M9", 10.000, 468.500], ["M9", 10.000, 470.500], ["M9", 10.000, 504.500], ["M9", 10.000, 506.500], ["M9", 10.000, 508.500], ["M9", 10.000, 510.500], ["M9", 10.000, 512.500], ["M9", 10.000, 514.500], ["M9", 10.000, 516.500], ["M9", 10.000, 518.500], ["M9", 10.000, 520.500], ["M9", 60.000, 6.500], ["M9", 60.000, 8.500], ["M9", 60.000, 10.500], ["M9", 60.000, 12.500], ["M9", 60.000, 14.500], ["M9", 60.000, 16.500], ["M9", 60.000, 18.500], ["M9", 60.000, 20.500], ["M9", 60.000, 54.500], ["M9", 60.000, 56.500], ["M9", 60.000, 58.500], ["M9", 60.000, 60.500], ["M9", 60.000, 62.500], ["M9", 60.000, 64.500], ["M9", 60.000, 66.500], ["M9", 60.000, 68.500], ["M9", 60.000, 70.500], ["M9", 60.000, 104.500], ["M9", 60.000, 106.500], ["M9", 60.000, 108.500], ["M9", 60.000, 110.500], ["M9", 60.000, 112.500], ["M9", 60.000, 114.500], ["M9", 60.000, 116.500], ["M9", 60.000, 118.500], ["M9", 60.000, 120.500], ["M9", 60.000, 154.500], ["M9", 60.000, 156.500], ["M9", 60.000, 158.500], ["M9", 60.000, 160.500], ["M9", 60.000, 162.500], ["M9", 60.000, 164.500], ["M9", 60.000, 166.500], ["M9", 60.000, 168.500], ["M9", 60.000, 170.500], ["M9", 60.000, 204.500], ["M9", 60.000, 206.500], ["M9", 60.000, 208.500], ["M9", 60.000, 210.500], ["M9", 60.000, 212.500], ["M9", 60.000, 214.500], ["M9", 60.000, 216.500], ["M9", 60.000, 218.500], ["M9", 60.000, 220.500], ["M9", 60.000, 254.500], ["M9", 60.000, 256.500], ["M9", 60.000, 258.500], ["M9", 60.000, 260.500], ["M9", 60.000, 262.500], ["M9", 60.000, 264.500], ["M9", 60.000, 266.500], ["M9", 60.000, 268.500], ["M9", 60.000, 270.500], ["M9", 60.000, 304.500], ["M9", 60.000, 306.500], ["M9", 60.000, 308.500], ["M9", 60.000, 310.500], ["M9", 60.000, 312.500], ["M9", 60.000, 314.500], ["M9", 60.000, 316.500], ["M9", 60.000, 318.500], ["M9", 60.000, 320.500], ["M9", 60.000, 354.500], ["M9", 60.000, 356.500], ["M9", 60.000, 358.500], ["M9", 60.000, 360.500], ["M9", 60.000, 362.500], ["M9", 60.000, 364.500], ["M9", 60.000, 366.500], ["M9", 60.000, 368.500], ["M9", 60.000, 370.500], ["M9", 60.000, 404.500], ["M9", 60.000, 406.500], ["M9", 60.000, 408.500], ["M9", 60.000, 410.500], ["M9", 60.000, 412.500], ["M9", 60.000, 414.500], ["M9", 60.000, 416.500], ["M9", 60.000, 418.500], ["M9", 60.000, 420.500], ["M9", 60.000, 454.500], ["M9", 60.000, 456.500], ["M9", 60.000, 458.500], ["M9", 60.000, 460.500], ["M9", 60.000, 462.500], ["M9", 60.000, 464.500], ["M9", 60.000, 466.500], ["M9", 60.000, 468.500], ["M9", 60.000, 470.500], ["M9", 60.000, 504.500], ["M9", 60.000, 506.500], ["M9", 60.000, 508.500], ["M9", 60.000, 510.500], ["M9", 60.000, 512.500], ["M9", 60.000, 514.500], ["M9", 60.000, 516.500], ["M9", 60.000, 518.500], ["M9", 60.000, 520.500], ["M9", 110.000, 6.500], ["M9", 110.000, 8.500], ["M9", 110.000, 10.500], ["M9", 110.000, 12.500], ["M9", 110.000, 14.500], ["M9", 110.000, 16.500], ["M9", 110.000, 18.500], ["M9", 110.000, 20.500], ["M9", 110.000, 54.500], ["M9", 110.000, 56.500], ["M9", 110.000, 58.500], ["M9", 110.000, 60.500], ["M9", 110.000, 62.500], ["M9", 110.000, 64.500], ["M9", 110.000, 66.500], ["M9", 110.000, 68.500], ["M9", 110.000, 70.500], ["M9", 110.000, 104.500], ["M9", 110.000, 106.500], ["M9", 110.000, 108.500], ["M9", 110.000, 110.500], ["M9", 110.000, 112.500], ["M9", 110.000, 114.500], ["M9", 110.000, 116.500], ["M9", 110.000, 118.500], ["M9", 110.000, 120.500], ["M9", 110.000, 154.500], ["M9", 110.000, 156.500], ["M9", 110.000, 158.500], ["M9", 110.000, 160.500], ["M9", 110.000, 162.500], ["M9", 110.000, 164.500], ["M9", 110.000, 166.500], ["M9", 110.000, 168.500], ["M9", 110.000, 170.500], ["M9", 110.000, 204.500], ["M9", 110.000, 206.500], ["M9", 110.000, 208.500], ["M9", 110.000, 210.500], ["M9", 110.000, 212.500], ["M9", 110.000, 214.500], ["M9", 110.000, 216.500], ["M9", 110.000, 218.500], ["M9", 110.000, 220.500], ["M9", 110.000, 254.500], ["M9", 110.000, 256.500], ["M9", 110.000, 258.500], ["M9", 110.000, 260.500], ["M9", 110.000, 262.500], ["M9", 110.000, 264.500], ["M9", 110.000, 266.500], ["M9", 110.000, 268.500], ["M9", 110.000, 270.500], ["M9", 110.000, 304.500], ["M9", 110.000, 306.500], ["M9", 110.000, 308.500], ["M9", 110.000, 310.500], ["M9", 110.000, 312.500], ["M9", 110.000, 314.500], ["M9", 110.000, 316.500], ["M9", 110.000, 318.500], ["M9", 110.000, 320.500], ["M9", 110.000, 354.500], ["M9", 110.000, 356.500], ["M9", 110.000, 358.500], ["M9", 110.000, 360.500], ["M9", 110.000, 362.500], ["M9", 110.000, 364.500], ["M9", 110.000, 366.500], ["M9", 110.000, 368.500], ["M9", 110.000, 370.500], ["M9", 110.000, 404.500], ["M9", 110.000, 406.500], ["M9", 110.000, 408.500], ["M9", 110.000, 410.500], ["M9", 110.000, 412.500], ["M9", 110.000, 414.500], ["M9", 110.000, 416.500], ["M9", 110.000, 418.500], ["M9", 110.000, 420.500], ["M9", 110.000, 454.500], ["M9", 110.000, 456.500], ["M9", 110.000, 458.500], ["M9", 110.000, 460.500], ["M9", 110.000, 462.500], ["M9", 110.000, 464.500], ["M9", 110.000, 466.500], ["M9", 110.000, 468.500], ["M9", 110.000, 470.500]]
sources.VSS = [["M9", 15.000, 29.500], ["M9", 15.000, 31.500], ["M9", 15.000, 33.500], ["M9", 15.000, 35.500], ["M9", 15.000, 37.500], ["M9", 15.000, 39.500], ["M9", 15.000, 41.500], ["M9", 15.000, 43.500], ["M9", 15.000, 45.500], ["M9", 15.000, 79.500], ["M9", 15.000, 81.500], ["M9", 15.000, 83.500], ["M9", 15.000, 85.500], ["M9", 15.000, 87.500], ["M9", 15.000, 89.500], ["M9", 15.000, 91.500], ["M9", 15.000, 93.500], ["M9", 15.000, 95.500], ["M9", 15.000, 129.500], ["M9", 15.000, 131.500], ["M9", 15.000, 133.500], ["M9", 15.000, 135.500], ["M9", 15.000, 137.500], ["M9", 15.000, 139.500], ["M9", 15.000, 141.500], ["M9", 15.000, 143.500], ["M9", 15.000, 145.500], ["M9", 15.000, 179.500], ["M9", 15.000, 181.500], ["M9", 15.000, 183.500], ["M9", 15.000, 185.500], ["M9", 15.000, 187.500], ["M9", 15.000, 189.500], ["M9", 15.000, 191.500], ["M9", 15.000, 193.500], ["M9", 15.000, 195.500], ["M9", 15.000, 229.500], ["M9", 15.000, 231.500], ["M9", 15.000, 233.500], ["M9", 15.000, 235.500], ["M9", 15.000, 237.500], ["M9", 15.000, 239.500], ["M9", 15.000, 241.500], ["M9", 15.000, 243.500], ["M9", 15.000, 245.500], ["M9", 15.000, 279.500], ["M9", 15.000, 281.500], ["M9", 15.000, 283.500], ["M9", 15.000, 285.500], ["M9", 15.000, 287.500], ["M9", 15.000, 289.500], ["M9", 15.000, 291.500], ["M9", 15.000, 293.500], ["M9", 15.000, 295.500], ["M9", 15.000, 329.500], ["M9", 15.000, 331.500], ["M9", 15.000, 333.500], ["M9", 15.000, 335.500], ["M9", 15.000, 337.500], ["M9", 15.000, 339.500], ["M9", 15.000, 341.500], ["M9", 15.000, 343.500], ["M9", 15.000, 345.500], ["M9", 15.000, 379.500], ["M9", 15.000, 381.500], ["M9", 15.000, 383.500], ["M9", 15.000, 385.500], ["M9", 15.000, 387.500], ["M9", 15.000, 389.500], ["M9", 15.000, 391.500], ["M9", 15.000, 393.500], ["M9", 15.000, 395.500], ["M9", 15.000, 429.500], ["M9", 15.000, 431.500], ["M9", 15.000, 433.500], ["M9", 15.000, 435.500], ["M9", 15.000, 437.500], ["M9", 15.000, 439.500], ["M9", 15.000, 441.500], ["M9", 15.000, 443.500], ["M9", 15.000, 445.500], ["M9", 15.000, 479.500], ["M9", 15.000, 481.500], ["M9", 15.000, 483.500], ["M9", 15.000, 485.500], ["M9", 15.000, 487.500], ["M9", 15.000, 489.500], ["M9", 15.000, 491.500], ["M9", 15.000, 493.500], ["M9", 15.000, 495.500], ["M9", 15.000, 529.500], ["M9", 15.000, 531.500], ["M9", 15.000, 533.500], ["M9", 15.000, 535.500], ["M9", 15.000, 537.500], ["M9", 15.000, 539.500], ["M9", 15.000, 541.500], ["M9", 15.000, 543.500], ["M9", 15.000, 545.500], ["M9", 65.000, 29.500], ["M9", 65.000, 31.500], ["M9", 65.000, 33.500], ["M9", 65.000, 35.500], ["M9", 65.000, 37.500], ["M9", 65.000, 39.500], ["M9", 65.000, 41.500], ["M9", 65.000, 43.500], ["M9", 65.000, 45.500], ["M9", 65.000, 79.500], ["M9", 65.000, 81.500], ["M9", 65.000, 83.500], ["M9", 65.000, 85.500], ["M9", 65.000, 87.500], ["M9", 65.000, 89.500], ["M9", 65.000, 91.500], ["M9", 65.000, 93.500], ["M9", 65.000, 95.500], ["M9", 65.000, 129.500], ["M9", 65.000, 131.500], ["M9", 65.000, 133.500], ["M9", 65.000, 135.500], ["M9", 65.000, 137.500], ["M9", 65.000, 139.500], ["M9", 65.000, 141.500], ["M9", 65.000, 143.500], ["M9", 65.000, 145.500], ["M9", 65.000, 179.500], ["M9", 65.000, 181.500], ["M9", 65.000, 183.500], ["M9", 65.000, 185.500], ["M9", 65.000, 187.500], ["M9", 65.000, 189.500], ["M9", 65.000, 191.500], ["M9", 65.000, 193.500], ["M9", 65.000, 195.500], ["M9", 65.000, 229.500], ["M9", 65.000, 231.500], ["M9", 65.000, 233.500], ["M9", 65.000, 235.500], ["M9", 65.000, 237.500], ["M9", 65.000, 239.500], ["M9", 65.000, 241.500], ["M9", 65.000, 243.500], ["M9", 65.000, 245.500], ["M9", 65.000, 279.500], ["M9", 65.000, 281.500], ["M9", 65.000, 283.500], ["M9", 65.000, 285.500], ["M9", 65.000, 287.500], ["M9", 65.000, 289.500], ["M9", 65.000, 291.500], ["M9", 65.000, 293.500], ["M9", 65.000, 295.500], ["M9", 65.000, 329.500], ["M9", 65.000, 331.500], ["M9", 65.000, 333.500], ["M9", 65.000, 335.500], ["M9", 65.000, 337.500], ["M9", 65.000, 339.500], ["M9", 65.000, 341.500], ["M9", 65.000, 343.500], ["M9", 65.000, 345.500], ["M9", 65.000, 379.500], ["M9", 65.000, 381.500], ["M9", 65.000, 383.500], ["M9", 65.000, 385.500], ["M9", 65.000, 387.500], ["M9", 65.000, 389.500], ["M9", 65.000, 391.500], ["M9", 65.000, 393.500], ["M9", 65.000, 395.500], ["M9", 65.000, 429.500], ["M9", 65.000, 431.500], ["M9", 65.000, 433.500], ["M9", 65.000, 435.500], ["M9", 65.000, 437.500], ["M9", 65.000, 439.500], ["M9", 65.000, 441.500], ["M9", 65.000, 443.500], ["M9", 65.000, 445.500], ["M9", 65.000, 479.500], ["M9", 65.000, 481.500], ["M9", 65.000, 483.500], ["M9", 65.000, 485.500], ["M9", 65.000, 487.500], ["M9", 65.000, 489.500], ["M9", 65.000, 491.500], ["M9", 65.000, 493.500], ["M9", 65.000, 495.500], ["M9", 65.000, 529.500], ["M9", 65.000, 531.500], ["M9", 65.000, 533.500], ["M9", 65.000, 535.500], ["M9", 65.000, 537.500], ["M9", 65.000, 539.500], ["M9", 65.000, 541.500], ["M9", 65.000, 543.500], ["M9", 65.000, 545.500], ["M9", 115.000, 29.500], ["M9", 115.000, 31.500], ["M9", 115.000, 33.500], ["M9", 115.000, 35.500], ["M9", 115.000, 37.500], ["M9", 115.000, 39.500], ["M9", 115.000, 41.500], ["M9", 115.000, 43.500], ["M9", 115.000, 45.500], ["M9", 115.000, 79.500], ["M9", 115.000, 81.500], ["M9", 115.000, 83.500], ["M9", 115.000, 85.500], ["M9", 115.000, 87.500], ["M9", 115.000, 89.500], ["M9", 115.000, 91.500], ["M9", 115.000, 93.500], ["M9", 115.000, 95.500], ["M9", 115.000, 129.500], ["M9", 115.000, 131.500], ["M9", 115.000, 133.500], ["M9", 115.000, 135.500], ["M9", 115.000, 137.500], ["M9", 115.000, 139.500], ["M9", 115.000, 141.500], ["M9", 115.000, 143.500], ["M9", 115.000, 145.500], ["M9", 115.000, 179.500], ["M9", 115.000, 181.500], ["M9", 115.000, 183.500], ["M9", 115.000, 185.500], ["M9", 115.000, 187.500], ["M9", 115.000, 189.500], ["M9", 115.000, 191.500], ["M9", 115.000, 193.500], ["M9", 115.000, 195.500], ["M9", 115.000, 229.500], ["M9", 115.000, 231.500], ["M9", 115.000, 233.500], ["M9", 115.000, 235.500], ["M9", 115.000, 237.500], ["M9", 115.000, 239.500], ["M9", 115.000, 241.500], ["M9", 115.000, 243.500], ["M9", 115.000, 245.500], ["M9", 115.000, 279.500], ["M9", 115.000, 281.500], ["M9", 115.000, 283.500], ["M9", 115.000, 285.500], ["M9", 115.000, 287.500], ["M9", 115.000, 289.500], ["M9", 115.000, 291.500], ["M9", 115.000, 293.500], ["M9", 115.000, 295.500], ["M9", 115.000, 329.500], ["M9", 115.000, 331.500], ["M9", 115.000, 333.500], ["M9", 115.000, 335.500], ["M9", 115.000, 337.500], ["M9", 115.000, 339.500], ["M9", 115.000, 341.500], ["M9", 115.000, 343.500], ["M9", 115.000, 345.500], ["M9", 115.000, 379.500], ["M9", 115.000, 381.500], ["M9", 115.000, 383.500], ["M9", 115.000, 385.500], ["M9", 115.000, 387.500], ["M9", 115.000, 389.500], ["M9", 115.000, 391.500], ["M9", 115.000, 393.500], ["M9", 115.000, 395.500], ["M9", 115.000, 429.500], ["M9", 115.000, 431.500], ["M9", 115.000, 433.500], ["M9", 115.000, 435.500], ["M9", 115.000, 437.500], ["M9", 115.000, 439.500], ["M9", 115.000, 441.500], ["M9", 115.000, 443.500], ["M9", 115.000, 445.500], ["M9", 115.000, 479.500], ["M9", 115.000, 481.500], ["M9", 115.000, 483.500], ["M9", 115.000, 485.500], ["M9", 115.000, 487.500], ["M9", 115.000, 489.500], ["M9", 115.000, 491.500], ["M9", 115.000, 493.500], ["M9", 115.000, 495.500]]
