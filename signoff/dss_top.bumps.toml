# ============================================================================
# dss_top.bumps.toml   dss_top bump feed points on M9
# ============================================================================
# 28 VDD and 24 VSS bumps, 50 um pitch per rail, 16 um pads, die 204.714 x 327.510 um

[power]
sources.VDD = [
    ["M9", 19.200, 7.755],
    ["M9", 19.200, 10.755],
    ["M9", 19.200, 13.755],
    ["M9", 19.200, 16.755],
    ["M9", 19.200, 19.755],
    ["M9", 9.200, 7.755],
    ["M9", 9.200, 10.755],
    ["M9", 9.200, 13.755],
    ["M9", 9.200, 16.755],
    ["M9", 9.200, 19.755],
    ["M9", 19.200, 57.755],
    ["M9", 19.200, 60.755],
    ["M9", 19.200, 63.755],
    ["M9", 19.200, 66.755],
    ["M9", 19.200, 69.755],
    ["M9", 9.200, 57.755],
    ["M9", 9.200, 60.755],
    ["M9", 9.200, 63.755],
    ["M9", 9.200, 66.755],
    ["M9", 9.200, 69.755],
    ["M9", 19.200, 107.755],
    ["M9", 19.200, 110.755],
    ["M9", 19.200, 113.755],
    ["M9", 19.200, 116.755],
    ["M9", 19.200, 119.755],
    ["M9", 9.200, 107.755],
    ["M9", 9.200, 110.755],
    ["M9", 9.200, 113.755],
    ["M9", 9.200, 116.755],
    ["M9", 9.200, 119.755],
    ["M9", 19.200, 157.755],
    ["M9", 19.200, 160.755],
    ["M9", 19.200, 163.755],
    ["M9", 19.200, 166.755],
    ["M9", 19.200, 169.755],
    ["M9", 9.200, 157.755],
    ["M9", 9.200, 160.755],
    ["M9", 9.200, 163.755],
    ["M9", 9.200, 166.755],
    ["M9", 9.200, 169.755],
    ["M9", 19.200, 207.755],
    ["M9", 19.200, 210.755],
    ["M9", 19.200, 213.755],
    ["M9", 19.200, 216.755],
    ["M9", 19.200, 219.755],
    ["M9", 9.200, 207.755],
    ["M9", 9.200, 210.755],
    ["M9", 9.200, 213.755],
    ["M9", 9.200, 216.755],
    ["M9", 9.200, 219.755],
    ["M9", 19.200, 257.755],
    ["M9", 19.200, 260.755],
    ["M9", 19.200, 263.755],
    ["M9", 19.200, 266.755],
    ["M9", 19.200, 269.755],
    ["M9", 9.200, 257.755],
    ["M9", 9.200, 260.755],
    ["M9", 9.200, 263.755],
    ["M9", 9.200, 266.755],
    ["M9", 9.200, 269.755],
    ["M9", 19.200, 307.755],
    ["M9", 19.200, 310.755],
    ["M9", 19.200, 313.755],
    ["M9", 19.200, 316.755],
    ["M9", 19.200, 319.755],
    ["M9", 9.200, 307.755],
    ["M9", 9.200, 310.755],
    ["M9", 9.200, 313.755],
    ["M9", 9.200, 316.755],
    ["M9", 9.200, 319.755],
    ["M9", 69.200, 7.755],
    ["M9", 69.200, 10.755],
    ["M9", 69.200, 13.755],
    ["M9", 69.200, 16.755],
    ["M9", 69.200, 19.755],
    ["M9", 59.200, 7.755],
    ["M9", 59.200, 10.755],
    ["M9", 59.200, 13.755],
    ["M9", 59.200, 16.755],
    ["M9", 59.200, 19.755],
    ["M9", 69.200, 57.755],
    ["M9", 69.200, 60.755],
    ["M9", 69.200, 63.755],
    ["M9", 69.200, 66.755],
    ["M9", 69.200, 69.755],
    ["M9", 59.200, 57.755],
    ["M9", 59.200, 60.755],
    ["M9", 59.200, 63.755],
    ["M9", 59.200, 66.755],
    ["M9", 59.200, 69.755],
    ["M9", 69.200, 107.755],
    ["M9", 69.200, 110.755],
    ["M9", 69.200, 113.755],
    ["M9", 69.200, 116.755],
    ["M9", 69.200, 119.755],
    ["M9", 59.200, 107.755],
    ["M9", 59.200, 110.755],
    ["M9", 59.200, 113.755],
    ["M9", 59.200, 116.755],
    ["M9", 59.200, 119.755],
    ["M9", 69.200, 157.755],
    ["M9", 69.200, 160.755],
    ["M9", 69.200, 163.755],
    ["M9", 69.200, 166.755],
    ["M9", 69.200, 169.755],
    ["M9", 59.200, 157.755],
    ["M9", 59.200, 160.755],
    ["M9", 59.200, 163.755],
    ["M9", 59.200, 166.755],
    ["M9", 59.200, 169.755],
    ["M9", 69.200, 207.755],
    ["M9", 69.200, 210.755],
    ["M9", 69.200, 213.755],
    ["M9", 69.200, 216.755],
    ["M9", 69.200, 219.755],
    ["M9", 59.200, 207.755],
    ["M9", 59.200, 210.755],
    ["M9", 59.200, 213.755],
    ["M9", 59.200, 216.755],
    ["M9", 59.200, 219.755],
    ["M9", 69.200, 257.755],
    ["M9", 69.200, 260.755],
    ["M9", 69.200, 263.755],
    ["M9", 69.200, 266.755],
    ["M9", 69.200, 269.755],
    ["M9", 59.200, 257.755],
    ["M9", 59.200, 260.755],
    ["M9", 59.200, 263.755],
    ["M9", 59.200, 266.755],
    ["M9", 59.200, 269.755],
    ["M9", 69.200, 307.755],
    ["M9", 69.200, 310.755],
    ["M9", 69.200, 313.755],
    ["M9", 69.200, 316.755],
    ["M9", 69.200, 319.755],
    ["M9", 59.200, 307.755],
    ["M9", 59.200, 310.755],
    ["M9", 59.200, 313.755],
    ["M9", 59.200, 316.755],
    ["M9", 59.200, 319.755],
    ["M9", 119.200, 7.755],
    ["M9", 119.200, 10.755],
    ["M9", 119.200, 13.755],
    ["M9", 119.200, 16.755],
    ["M9", 119.200, 19.755],
    ["M9", 109.200, 7.755],
    ["M9", 109.200, 10.755],
    ["M9", 109.200, 13.755],
    ["M9", 109.200, 16.755],
    ["M9", 109.200, 19.755],
    ["M9", 119.200, 57.755],
    ["M9", 119.200, 60.755],
    ["M9", 119.200, 63.755],
    ["M9", 119.200, 66.755],
    ["M9", 119.200, 69.755],
    ["M9", 109.200, 57.755],
    ["M9", 109.200, 60.755],
    ["M9", 109.200, 63.755],
    ["M9", 109.200, 66.755],
    ["M9", 109.200, 69.755],
    ["M9", 119.200, 107.755],
    ["M9", 119.200, 110.755],
    ["M9", 119.200, 113.755],
    ["M9", 119.200, 116.755],
    ["M9", 119.200, 119.755],
    ["M9", 109.200, 107.755],
    ["M9", 109.200, 110.755],
    ["M9", 109.200, 113.755],
    ["M9", 109.200, 116.755],
    ["M9", 109.200, 119.755],
    ["M9", 119.200, 157.755],
    ["M9", 119.200, 160.755],
    ["M9", 119.200, 163.755],
    ["M9", 119.200, 166.755],
    ["M9", 119.200, 169.755],
    ["M9", 109.200, 157.755],
    ["M9", 109.200, 160.755],
    ["M9", 109.200, 163.755],
    ["M9", 109.200, 166.755],
    ["M9", 109.200, 169.755],
    ["M9", 119.200, 207.755],
    ["M9", 119.200, 210.755],
    ["M9", 119.200, 213.755],
    ["M9", 119.200, 216.755],
    ["M9", 119.200, 219.755],
    ["M9", 109.200, 207.755],
    ["M9", 109.200, 210.755],
    ["M9", 109.200, 213.755],
    ["M9", 109.200, 216.755],
    ["M9", 109.200, 219.755],
    ["M9", 119.200, 257.755],
    ["M9", 119.200, 260.755],
    ["M9", 119.200, 263.755],
    ["M9", 119.200, 266.755],
    ["M9", 119.200, 269.755],
    ["M9", 109.200, 257.755],
    ["M9", 109.200, 260.755],
    ["M9", 109.200, 263.755],
    ["M9", 109.200, 266.755],
    ["M9", 109.200, 269.755],
    ["M9", 119.200, 307.755],
    ["M9", 119.200, 310.755],
    ["M9", 119.200, 313.755],
    ["M9", 119.200, 316.755],
    ["M9", 119.200, 319.755],
    ["M9", 109.200, 307.755],
    ["M9", 109.200, 310.755],
    ["M9", 109.200, 313.755],
    ["M9", 109.200, 316.755],
    ["M9", 109.200, 319.755],
    ["M9", 169.200, 7.755],
    ["M9", 169.200, 10.755],
    ["M9", 169.200, 13.755],
    ["M9", 169.200, 16.755],
    ["M9", 169.200, 19.755],
    ["M9", 159.200, 7.755],
    ["M9", 159.200, 10.755],
    ["M9", 159.200, 13.755],
    ["M9", 159.200, 16.755],
    ["M9", 159.200, 19.755],
    ["M9", 169.200, 57.755],
    ["M9", 169.200, 60.755],
    ["M9", 169.200, 63.755],
    ["M9", 169.200, 66.755],
    ["M9", 169.200, 69.755],
    ["M9", 159.200, 57.755],
    ["M9", 159.200, 60.755],
    ["M9", 159.200, 63.755],
    ["M9", 159.200, 66.755],
    ["M9", 159.200, 69.755],
    ["M9", 169.200, 107.755],
    ["M9", 169.200, 110.755],
    ["M9", 169.200, 113.755],
    ["M9", 169.200, 116.755],
    ["M9", 169.200, 119.755],
    ["M9", 159.200, 107.755],
    ["M9", 159.200, 110.755],
    ["M9", 159.200, 113.755],
    ["M9", 159.200, 116.755],
    ["M9", 159.200, 119.755],
    ["M9", 169.200, 157.755],
    ["M9", 169.200, 160.755],
    ["M9", 169.200, 163.755],
    ["M9", 169.200, 166.755],
    ["M9", 169.200, 169.755],
    ["M9", 159.200, 157.755],
    ["M9", 159.200, 160.755],
    ["M9", 159.200, 163.755],
    ["M9", 159.200, 166.755],
    ["M9", 159.200, 169.755],
    ["M9", 169.200, 207.755],
    ["M9", 169.200, 210.755],
    ["M9", 169.200, 213.755],
    ["M9", 169.200, 216.755],
    ["M9", 169.200, 219.755],
    ["M9", 159.200, 207.755],
    ["M9", 159.200, 210.755],
    ["M9", 159.200, 213.755],
    ["M9", 159.200, 216.755],
    ["M9", 159.200, 219.755],
    ["M9", 169.200, 257.755],
    ["M9", 169.200, 260.755],
    ["M9", 169.200, 263.755],
    ["M9", 169.200, 266.755],
    ["M9", 169.200, 269.755],
    ["M9", 159.200, 257.755],
    ["M9", 159.200, 260.755],
    ["M9", 159.200, 263.755],
    ["M9", 159.200, 266.755],
    ["M9", 159.200, 269.755],
    ["M9", 169.200, 307.755],
    ["M9", 169.200, 310.755],
    ["M9", 169.200, 313.755],
    ["M9", 169.200, 316.755],
    ["M9", 169.200, 319.755],
    ["M9", 159.200, 307.755],
    ["M9", 159.200, 310.755],
    ["M9", 159.200, 313.755],
    ["M9", 159.200, 316.755],
    ["M9", 159.200, 319.755],
]
sources.VSS = [
    ["M9", 44.200, 32.755],
    ["M9", 44.200, 35.755],
    ["M9", 44.200, 38.755],
    ["M9", 44.200, 41.755],
    ["M9", 44.200, 44.755],
    ["M9", 34.200, 32.755],
    ["M9", 34.200, 35.755],
    ["M9", 34.200, 38.755],
    ["M9", 34.200, 41.755],
    ["M9", 34.200, 44.755],
    ["M9", 44.200, 82.755],
    ["M9", 44.200, 85.755],
    ["M9", 44.200, 88.755],
    ["M9", 44.200, 91.755],
    ["M9", 44.200, 94.755],
    ["M9", 34.200, 82.755],
    ["M9", 34.200, 85.755],
    ["M9", 34.200, 88.755],
    ["M9", 34.200, 91.755],
    ["M9", 34.200, 94.755],
    ["M9", 44.200, 132.755],
    ["M9", 44.200, 135.755],
    ["M9", 44.200, 138.755],
    ["M9", 44.200, 141.755],
    ["M9", 44.200, 144.755],
    ["M9", 34.200, 132.755],
    ["M9", 34.200, 135.755],
    ["M9", 34.200, 138.755],
    ["M9", 34.200, 141.755],
    ["M9", 34.200, 144.755],
    ["M9", 44.200, 182.755],
    ["M9", 44.200, 185.755],
    ["M9", 44.200, 188.755],
    ["M9", 44.200, 191.755],
    ["M9", 44.200, 194.755],
    ["M9", 34.200, 182.755],
    ["M9", 34.200, 185.755],
    ["M9", 34.200, 188.755],
    ["M9", 34.200, 191.755],
    ["M9", 34.200, 194.755],
    ["M9", 44.200, 232.755],
    ["M9", 44.200, 235.755],
    ["M9", 44.200, 238.755],
    ["M9", 44.200, 241.755],
    ["M9", 44.200, 244.755],
    ["M9", 34.200, 232.755],
    ["M9", 34.200, 235.755],
    ["M9", 34.200, 238.755],
    ["M9", 34.200, 241.755],
    ["M9", 34.200, 244.755],
    ["M9", 44.200, 282.755],
    ["M9", 44.200, 285.755],
    ["M9", 44.200, 288.755],
    ["M9", 44.200, 291.755],
    ["M9", 44.200, 294.755],
    ["M9", 34.200, 282.755],
    ["M9", 34.200, 285.755],
    ["M9", 34.200, 288.755],
    ["M9", 34.200, 291.755],
    ["M9", 34.200, 294.755],
    ["M9", 94.200, 32.755],
    ["M9", 94.200, 35.755],
    ["M9", 94.200, 38.755],
    ["M9", 94.200, 41.755],
    ["M9", 94.200, 44.755],
    ["M9", 84.200, 32.755],
    ["M9", 84.200, 35.755],
    ["M9", 84.200, 38.755],
    ["M9", 84.200, 41.755],
    ["M9", 84.200, 44.755],
    ["M9", 94.200, 82.755],
    ["M9", 94.200, 85.755],
    ["M9", 94.200, 88.755],
    ["M9", 94.200, 91.755],
    ["M9", 94.200, 94.755],
    ["M9", 84.200, 82.755],
    ["M9", 84.200, 85.755],
    ["M9", 84.200, 88.755],
    ["M9", 84.200, 91.755],
    ["M9", 84.200, 94.755],
    ["M9", 94.200, 132.755],
    ["M9", 94.200, 135.755],
    ["M9", 94.200, 138.755],
    ["M9", 94.200, 141.755],
    ["M9", 94.200, 144.755],
    ["M9", 84.200, 132.755],
    ["M9", 84.200, 135.755],
    ["M9", 84.200, 138.755],
    ["M9", 84.200, 141.755],
    ["M9", 84.200, 144.755],
    ["M9", 94.200, 182.755],
    ["M9", 94.200, 185.755],
    ["M9", 94.200, 188.755],
    ["M9", 94.200, 191.755],
    ["M9", 94.200, 194.755],
    ["M9", 84.200, 182.755],
    ["M9", 84.200, 185.755],
    ["M9", 84.200, 188.755],
    ["M9", 84.200, 191.755],
    ["M9", 84.200, 194.755],
    ["M9", 94.200, 232.755],
    ["M9", 94.200, 235.755],
    ["M9", 94.200, 238.755],
    ["M9", 94.200, 241.755],
    ["M9", 94.200, 244.755],
    ["M9", 84.200, 232.755],
    ["M9", 84.200, 235.755],
    ["M9", 84.200, 238.755],
    ["M9", 84.200, 241.755],
    ["M9", 84.200, 244.755],
    ["M9", 94.200, 282.755],
    ["M9", 94.200, 285.755],
    ["M9", 94.200, 288.755],
    ["M9", 94.200, 291.755],
    ["M9", 94.200, 294.755],
    ["M9", 84.200, 282.755],
    ["M9", 84.200, 285.755],
    ["M9", 84.200, 288.755],
    ["M9", 84.200, 291.755],
    ["M9", 84.200, 294.755],
    ["M9", 144.200, 32.755],
    ["M9", 144.200, 35.755],
    ["M9", 144.200, 38.755],
    ["M9", 144.200, 41.755],
    ["M9", 144.200, 44.755],
    ["M9", 134.200, 32.755],
    ["M9", 134.200, 35.755],
    ["M9", 134.200, 38.755],
    ["M9", 134.200, 41.755],
    ["M9", 134.200, 44.755],
    ["M9", 144.200, 82.755],
    ["M9", 144.200, 85.755],
    ["M9", 144.200, 88.755],
    ["M9", 144.200, 91.755],
    ["M9", 144.200, 94.755],
    ["M9", 134.200, 82.755],
    ["M9", 134.200, 85.755],
    ["M9", 134.200, 88.755],
    ["M9", 134.200, 91.755],
    ["M9", 134.200, 94.755],
    ["M9", 144.200, 132.755],
    ["M9", 144.200, 135.755],
    ["M9", 144.200, 138.755],
    ["M9", 144.200, 141.755],
    ["M9", 144.200, 144.755],
    ["M9", 134.200, 132.755],
    ["M9", 134.200, 135.755],
    ["M9", 134.200, 138.755],
    ["M9", 134.200, 141.755],
    ["M9", 134.200, 144.755],
    ["M9", 144.200, 182.755],
    ["M9", 144.200, 185.755],
    ["M9", 144.200, 188.755],
    ["M9", 144.200, 191.755],
    ["M9", 144.200, 194.755],
    ["M9", 134.200, 182.755],
    ["M9", 134.200, 185.755],
    ["M9", 134.200, 188.755],
    ["M9", 134.200, 191.755],
    ["M9", 134.200, 194.755],
    ["M9", 144.200, 232.755],
    ["M9", 144.200, 235.755],
    ["M9", 144.200, 238.755],
    ["M9", 144.200, 241.755],
    ["M9", 144.200, 244.755],
    ["M9", 134.200, 232.755],
    ["M9", 134.200, 235.755],
    ["M9", 134.200, 238.755],
    ["M9", 134.200, 241.755],
    ["M9", 134.200, 244.755],
    ["M9", 144.200, 282.755],
    ["M9", 144.200, 285.755],
    ["M9", 144.200, 288.755],
    ["M9", 144.200, 291.755],
    ["M9", 144.200, 294.755],
    ["M9", 134.200, 282.755],
    ["M9", 134.200, 285.755],
    ["M9", 134.200, 288.755],
    ["M9", 134.200, 291.755],
    ["M9", 134.200, 294.755],
    ["M9", 194.200, 32.755],
    ["M9", 194.200, 35.755],
    ["M9", 194.200, 38.755],
    ["M9", 194.200, 41.755],
    ["M9", 194.200, 44.755],
    ["M9", 184.200, 32.755],
    ["M9", 184.200, 35.755],
    ["M9", 184.200, 38.755],
    ["M9", 184.200, 41.755],
    ["M9", 184.200, 44.755],
    ["M9", 194.200, 82.755],
    ["M9", 194.200, 85.755],
    ["M9", 194.200, 88.755],
    ["M9", 194.200, 91.755],
    ["M9", 194.200, 94.755],
    ["M9", 184.200, 82.755],
    ["M9", 184.200, 85.755],
    ["M9", 184.200, 88.755],
    ["M9", 184.200, 91.755],
    ["M9", 184.200, 94.755],
    ["M9", 194.200, 132.755],
    ["M9", 194.200, 135.755],
    ["M9", 194.200, 138.755],
    ["M9", 194.200, 141.755],
    ["M9", 194.200, 144.755],
    ["M9", 184.200, 132.755],
    ["M9", 184.200, 135.755],
    ["M9", 184.200, 138.755],
    ["M9", 184.200, 141.755],
    ["M9", 184.200, 144.755],
    ["M9", 194.200, 182.755],
    ["M9", 194.200, 185.755],
    ["M9", 194.200, 188.755],
    ["M9", 194.200, 191.755],
    ["M9", 194.200, 194.755],
    ["M9", 184.200, 182.755],
    ["M9", 184.200, 185.755],
    ["M9", 184.200, 188.755],
    ["M9", 184.200, 191.755],
    ["M9", 184.200, 194.755],
    ["M9", 194.200, 232.755],
    ["M9", 194.200, 235.755],
    ["M9", 194.200, 238.755],
    ["M9", 194.200, 241.755],
    ["M9", 194.200, 244.755],
    ["M9", 184.200, 232.755],
    ["M9", 184.200, 235.755],
    ["M9", 184.200, 238.755],
    ["M9", 184.200, 241.755],
    ["M9", 184.200, 244.755],
    ["M9", 194.200, 282.755],
    ["M9", 194.200, 285.755],
    ["M9", 194.200, 288.755],
    ["M9", 194.200, 291.755],
    ["M9", 194.200, 294.755],
    ["M9", 184.200, 282.755],
    ["M9", 184.200, 285.755],
    ["M9", 184.200, 288.755],
    ["M9", 184.200, 291.755],
    ["M9", 184.200, 294.755],
]
