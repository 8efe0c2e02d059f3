# ==============================================================================
# linosa_sce.power.toml
# Static IR sources of A0's outline
# ==============================================================================

# A0, B0, B1, C0, C1 and the 5600 grade share A0's outline, 449.55 x 89.91 um,
# and its power grid. The top feeds the block where its M8 straps cross the
# M7 pin straps, at least every 20 um along each strap: one row of points
# every 20 um on every pin strap of the net but the east-most one.
[power]
sources.VDD = [
  ["M7",   4.296,  4.685], ["M7",   4.296, 24.685], ["M7",   4.296, 44.685], ["M7",   4.296, 64.685], ["M7",   4.296, 84.685],
  ["M7",  15.096,  4.685], ["M7",  15.096, 24.685], ["M7",  15.096, 44.685], ["M7",  15.096, 64.685], ["M7",  15.096, 84.685],
  ["M7",  25.896,  4.685], ["M7",  25.896, 24.685], ["M7",  25.896, 44.685], ["M7",  25.896, 64.685], ["M7",  25.896, 84.685],
  ["M7",  36.696,  4.685], ["M7",  36.696, 24.685], ["M7",  36.696, 44.685], ["M7",  36.696, 64.685], ["M7",  36.696, 84.685],
  ["M7",  47.496,  4.685], ["M7",  47.496, 24.685], ["M7",  47.496, 44.685], ["M7",  47.496, 64.685], ["M7",  47.496, 84.685],
  ["M7",  58.296,  4.685], ["M7",  58.296, 24.685], ["M7",  58.296, 44.685], ["M7",  58.296, 64.685], ["M7",  58.296, 84.685],
  ["M7",  69.096,  4.685], ["M7",  69.096, 24.685], ["M7",  69.096, 44.685], ["M7",  69.096, 64.685], ["M7",  69.096, 84.685],
  ["M7",  79.896,  4.685], ["M7",  79.896, 24.685], ["M7",  79.896, 44.685], ["M7",  79.896, 64.685], ["M7",  79.896, 84.685],
  ["M7",  90.696,  4.685], ["M7",  90.696, 24.685], ["M7",  90.696, 44.685], ["M7",  90.696, 64.685], ["M7",  90.696, 84.685],
  ["M7", 101.496,  4.685], ["M7", 101.496, 24.685], ["M7", 101.496, 44.685], ["M7", 101.496, 64.685], ["M7", 101.496, 84.685],
  ["M7", 112.296,  4.685], ["M7", 112.296, 24.685], ["M7", 112.296, 44.685], ["M7", 112.296, 64.685], ["M7", 112.296, 84.685],
  ["M7", 123.096,  4.685], ["M7", 123.096, 24.685], ["M7", 123.096, 44.685], ["M7", 123.096, 64.685], ["M7", 123.096, 84.685],
  ["M7", 133.896,  4.685], ["M7", 133.896, 24.685], ["M7", 133.896, 44.685], ["M7", 133.896, 64.685], ["M7", 133.896, 84.685],
  ["M7", 144.696,  4.685], ["M7", 144.696, 24.685], ["M7", 144.696, 44.685], ["M7", 144.696, 64.685], ["M7", 144.696, 84.685],
  ["M7", 155.496,  4.685], ["M7", 155.496, 24.685], ["M7", 155.496, 44.685], ["M7", 155.496, 64.685], ["M7", 155.496, 84.685],
  ["M7", 166.296,  4.685], ["M7", 166.296, 24.685], ["M7", 166.296, 44.685], ["M7", 166.296, 64.685], ["M7", 166.296, 84.685],
  ["M7", 177.096,  4.685], ["M7", 177.096, 24.685], ["M7", 177.096, 44.685], ["M7", 177.096, 64.685], ["M7", 177.096, 84.685],
  ["M7", 187.896,  4.685], ["M7", 187.896, 24.685], ["M7", 187.896, 44.685], ["M7", 187.896, 64.685], ["M7", 187.896, 84.685],
  ["M7", 198.696,  4.685], ["M7", 198.696, 24.685], ["M7", 198.696, 44.685], ["M7", 198.696, 64.685], ["M7", 198.696, 84.685],
  ["M7", 209.496,  4.685], ["M7", 209.496, 24.685], ["M7", 209.496, 44.685], ["M7", 209.496, 64.685], ["M7", 209.496, 84.685],
  ["M7", 220.296,  4.685], ["M7", 220.296, 24.685], ["M7", 220.296, 44.685], ["M7", 220.296, 64.685], ["M7", 220.296, 84.685],
  ["M7", 231.096,  4.685], ["M7", 231.096, 24.685], ["M7", 231.096, 44.685], ["M7", 231.096, 64.685], ["M7", 231.096, 84.685],
  ["M7", 241.896,  4.685], ["M7", 241.896, 24.685], ["M7", 241.896, 44.685], ["M7", 241.896, 64.685], ["M7", 241.896, 84.685],
  ["M7", 252.696,  4.685], ["M7", 252.696, 24.685], ["M7", 252.696, 44.685], ["M7", 252.696, 64.685], ["M7", 252.696, 84.685],
  ["M7", 263.496,  4.685], ["M7", 263.496, 24.685], ["M7", 263.496, 44.685], ["M7", 263.496, 64.685], ["M7", 263.496, 84.685],
  ["M7", 274.296,  4.685], ["M7", 274.296, 24.685], ["M7", 274.296, 44.685], ["M7", 274.296, 64.685], ["M7", 274.296, 84.685],
  ["M7", 285.096,  4.685], ["M7", 285.096, 24.685], ["M7", 285.096, 44.685], ["M7", 285.096, 64.685], ["M7", 285.096, 84.685],
  ["M7", 295.896,  4.685], ["M7", 295.896, 24.685], ["M7", 295.896, 44.685], ["M7", 295.896, 64.685], ["M7", 295.896, 84.685],
  ["M7", 306.696,  4.685], ["M7", 306.696, 24.685], ["M7", 306.696, 44.685], ["M7", 306.696, 64.685], ["M7", 306.696, 84.685],
  ["M7", 317.496,  4.685], ["M7", 317.496, 24.685], ["M7", 317.496, 44.685], ["M7", 317.496, 64.685], ["M7", 317.496, 84.685],
  ["M7", 328.296,  4.685], ["M7", 328.296, 24.685], ["M7", 328.296, 44.685], ["M7", 328.296, 64.685], ["M7", 328.296, 84.685],
  ["M7", 339.096,  4.685], ["M7", 339.096, 24.685], ["M7", 339.096, 44.685], ["M7", 339.096, 64.685], ["M7", 339.096, 84.685],
  ["M7", 349.896,  4.685], ["M7", 349.896, 24.685], ["M7", 349.896, 44.685], ["M7", 349.896, 64.685], ["M7", 349.896, 84.685],
  ["M7", 360.696,  4.685], ["M7", 360.696, 24.685], ["M7", 360.696, 44.685], ["M7", 360.696, 64.685], ["M7", 360.696, 84.685],
  ["M7", 371.496,  4.685], ["M7", 371.496, 24.685], ["M7", 371.496, 44.685], ["M7", 371.496, 64.685], ["M7", 371.496, 84.685],
  ["M7", 382.296,  4.685], ["M7", 382.296, 24.685], ["M7", 382.296, 44.685], ["M7", 382.296, 64.685], ["M7", 382.296, 84.685],
  ["M7", 393.096,  4.685], ["M7", 393.096, 24.685], ["M7", 393.096, 44.685], ["M7", 393.096, 64.685], ["M7", 393.096, 84.685],
  ["M7", 403.896,  4.685], ["M7", 403.896, 24.685], ["M7", 403.896, 44.685], ["M7", 403.896, 64.685], ["M7", 403.896, 84.685],
  ["M7", 414.696,  4.685], ["M7", 414.696, 24.685], ["M7", 414.696, 44.685], ["M7", 414.696, 64.685], ["M7", 414.696, 84.685],
  ["M7", 425.496,  4.685], ["M7", 425.496, 24.685], ["M7", 425.496, 44.685], ["M7", 425.496, 64.685], ["M7", 425.496, 84.685],
  ["M7", 436.296,  4.685], ["M7", 436.296, 24.685], ["M7", 436.296, 44.685], ["M7", 436.296, 64.685], ["M7", 436.296, 84.685],
]
sources.VSS = [
  ["M7",   3.080,  4.685], ["M7",   3.080, 24.685], ["M7",   3.080, 44.685], ["M7",   3.080, 64.685], ["M7",   3.080, 84.685],
  ["M7",  13.880,  4.685], ["M7",  13.880, 24.685], ["M7",  13.880, 44.685], ["M7",  13.880, 64.685], ["M7",  13.880, 84.685],
  ["M7",  24.680,  4.685], ["M7",  24.680, 24.685], ["M7",  24.680, 44.685], ["M7",  24.680, 64.685], ["M7",  24.680, 84.685],
  ["M7",  35.480,  4.685], ["M7",  35.480, 24.685], ["M7",  35.480, 44.685], ["M7",  35.480, 64.685], ["M7",  35.480, 84.685],
  ["M7",  46.280,  4.685], ["M7",  46.280, 24.685], ["M7",  46.280, 44.685], ["M7",  46.280, 64.685], ["M7",  46.280, 84.685],
  ["M7",  57.080,  4.685], ["M7",  57.080, 24.685], ["M7",  57.080, 44.685], ["M7",  57.080, 64.685], ["M7",  57.080, 84.685],
  ["M7",  67.880,  4.685], ["M7",  67.880, 24.685], ["M7",  67.880, 44.685], ["M7",  67.880, 64.685], ["M7",  67.880, 84.685],
  ["M7",  78.680,  4.685], ["M7",  78.680, 24.685], ["M7",  78.680, 44.685], ["M7",  78.680, 64.685], ["M7",  78.680, 84.685],
  ["M7",  89.480,  4.685], ["M7",  89.480, 24.685], ["M7",  89.480, 44.685], ["M7",  89.480, 64.685], ["M7",  89.480, 84.685],
  ["M7", 100.280,  4.685], ["M7", 100.280, 24.685], ["M7", 100.280, 44.685], ["M7", 100.280, 64.685], ["M7", 100.280, 84.685],
  ["M7", 111.080,  4.685], ["M7", 111.080, 24.685], ["M7", 111.080, 44.685], ["M7", 111.080, 64.685], ["M7", 111.080, 84.685],
  ["M7", 121.880,  4.685], ["M7", 121.880, 24.685], ["M7", 121.880, 44.685], ["M7", 121.880, 64.685], ["M7", 121.880, 84.685],
  ["M7", 132.680,  4.685], ["M7", 132.680, 24.685], ["M7", 132.680, 44.685], ["M7", 132.680, 64.685], ["M7", 132.680, 84.685],
  ["M7", 143.480,  4.685], ["M7", 143.480, 24.685], ["M7", 143.480, 44.685], ["M7", 143.480, 64.685], ["M7", 143.480, 84.685],
  ["M7", 154.280,  4.685], ["M7", 154.280, 24.685], ["M7", 154.280, 44.685], ["M7", 154.280, 64.685], ["M7", 154.280, 84.685],
  ["M7", 165.080,  4.685], ["M7", 165.080, 24.685], ["M7", 165.080, 44.685], ["M7", 165.080, 64.685], ["M7", 165.080, 84.685],
  ["M7", 175.880,  4.685], ["M7", 175.880, 24.685], ["M7", 175.880, 44.685], ["M7", 175.880, 64.685], ["M7", 175.880, 84.685],
  ["M7", 186.680,  4.685], ["M7", 186.680, 24.685], ["M7", 186.680, 44.685], ["M7", 186.680, 64.685], ["M7", 186.680, 84.685],
  ["M7", 197.480,  4.685], ["M7", 197.480, 24.685], ["M7", 197.480, 44.685], ["M7", 197.480, 64.685], ["M7", 197.480, 84.685],
  ["M7", 208.280,  4.685], ["M7", 208.280, 24.685], ["M7", 208.280, 44.685], ["M7", 208.280, 64.685], ["M7", 208.280, 84.685],
  ["M7", 219.080,  4.685], ["M7", 219.080, 24.685], ["M7", 219.080, 44.685], ["M7", 219.080, 64.685], ["M7", 219.080, 84.685],
  ["M7", 229.880,  4.685], ["M7", 229.880, 24.685], ["M7", 229.880, 44.685], ["M7", 229.880, 64.685], ["M7", 229.880, 84.685],
  ["M7", 240.680,  4.685], ["M7", 240.680, 24.685], ["M7", 240.680, 44.685], ["M7", 240.680, 64.685], ["M7", 240.680, 84.685],
  ["M7", 251.480,  4.685], ["M7", 251.480, 24.685], ["M7", 251.480, 44.685], ["M7", 251.480, 64.685], ["M7", 251.480, 84.685],
  ["M7", 262.280,  4.685], ["M7", 262.280, 24.685], ["M7", 262.280, 44.685], ["M7", 262.280, 64.685], ["M7", 262.280, 84.685],
  ["M7", 273.080,  4.685], ["M7", 273.080, 24.685], ["M7", 273.080, 44.685], ["M7", 273.080, 64.685], ["M7", 273.080, 84.685],
  ["M7", 283.880,  4.685], ["M7", 283.880, 24.685], ["M7", 283.880, 44.685], ["M7", 283.880, 64.685], ["M7", 283.880, 84.685],
  ["M7", 294.680,  4.685], ["M7", 294.680, 24.685], ["M7", 294.680, 44.685], ["M7", 294.680, 64.685], ["M7", 294.680, 84.685],
  ["M7", 305.480,  4.685], ["M7", 305.480, 24.685], ["M7", 305.480, 44.685], ["M7", 305.480, 64.685], ["M7", 305.480, 84.685],
  ["M7", 316.280,  4.685], ["M7", 316.280, 24.685], ["M7", 316.280, 44.685], ["M7", 316.280, 64.685], ["M7", 316.280, 84.685],
  ["M7", 327.080,  4.685], ["M7", 327.080, 24.685], ["M7", 327.080, 44.685], ["M7", 327.080, 64.685], ["M7", 327.080, 84.685],
  ["M7", 337.880,  4.685], ["M7", 337.880, 24.685], ["M7", 337.880, 44.685], ["M7", 337.880, 64.685], ["M7", 337.880, 84.685],
  ["M7", 348.680,  4.685], ["M7", 348.680, 24.685], ["M7", 348.680, 44.685], ["M7", 348.680, 64.685], ["M7", 348.680, 84.685],
  ["M7", 359.480,  4.685], ["M7", 359.480, 24.685], ["M7", 359.480, 44.685], ["M7", 359.480, 64.685], ["M7", 359.480, 84.685],
  ["M7", 370.280,  4.685], ["M7", 370.280, 24.685], ["M7", 370.280, 44.685], ["M7", 370.280, 64.685], ["M7", 370.280, 84.685],
  ["M7", 381.080,  4.685], ["M7", 381.080, 24.685], ["M7", 381.080, 44.685], ["M7", 381.080, 64.685], ["M7", 381.080, 84.685],
  ["M7", 391.880,  4.685], ["M7", 391.880, 24.685], ["M7", 391.880, 44.685], ["M7", 391.880, 64.685], ["M7", 391.880, 84.685],
  ["M7", 402.680,  4.685], ["M7", 402.680, 24.685], ["M7", 402.680, 44.685], ["M7", 402.680, 64.685], ["M7", 402.680, 84.685],
  ["M7", 413.480,  4.685], ["M7", 413.480, 24.685], ["M7", 413.480, 44.685], ["M7", 413.480, 64.685], ["M7", 413.480, 84.685],
  ["M7", 424.280,  4.685], ["M7", 424.280, 24.685], ["M7", 424.280, 44.685], ["M7", 424.280, 64.685], ["M7", 424.280, 84.685],
  ["M7", 435.080,  4.685], ["M7", 435.080, 24.685], ["M7", 435.080, 44.685], ["M7", 435.080, 64.685], ["M7", 435.080, 84.685],
]
