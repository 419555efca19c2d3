# Written by flow/feed_points.tcl from the top's power grid (make feed-points), chip M8 straps every 21.6 um from y = 10.8 um.
[power]
sources.VDD = [
  ["M7", 1.736, 10.800],
  ["M7", 1.736, 32.400],
  ["M7", 1.736, 54.000],
  ["M7", 1.736, 75.600],
  ["M7", 1.736, 97.200],
  ["M7", 1.736, 118.800],
  ["M7", 1.736, 140.400],
  ["M7", 1.736, 162.000],
  ["M7", 1.736, 183.600],
  ["M7", 1.736, 205.200],
  ["M7", 1.736, 226.800],
  ["M7", 1.736, 248.400],
  ["M7", 1.736, 270.000],
  ["M7", 1.736, 291.600],
  ["M7", 1.736, 313.200],
  ["M7", 1.736, 334.800],
  ["M7", 12.536, 10.800],
  ["M7", 12.536, 32.400],
  ["M7", 12.536, 54.000],
  ["M7", 12.536, 75.600],
  ["M7", 12.536, 97.200],
  ["M7", 12.536, 118.800],
  ["M7", 12.536, 140.400],
  ["M7", 12.536, 162.000],
  ["M7", 12.536, 183.600],
  ["M7", 12.536, 205.200],
  ["M7", 12.536, 226.800],
  ["M7", 12.536, 248.400],
  ["M7", 12.536, 270.000],
  ["M7", 12.536, 291.600],
  ["M7", 12.536, 313.200],
  ["M7", 12.536, 334.800],
  ["M7", 23.336, 10.800],
  ["M7", 23.336, 32.400],
  ["M7", 23.336, 54.000],
  ["M7", 23.336, 75.600],
  ["M7", 23.336, 97.200],
  ["M7", 23.336, 118.800],
  ["M7", 23.336, 140.400],
  ["M7", 23.336, 162.000],
  ["M7", 23.336, 183.600],
  ["M7", 23.336, 205.200],
  ["M7", 23.336, 226.800],
  ["M7", 23.336, 248.400],
  ["M7", 23.336, 270.000],
  ["M7", 23.336, 291.600],
  ["M7", 23.336, 313.200],
  ["M7", 23.336, 334.800],
  ["M7", 34.136, 10.800],
  ["M7", 34.136, 32.400],
  ["M7", 34.136, 54.000],
  ["M7", 34.136, 75.600],
  ["M7", 34.136, 97.200],
  ["M7", 34.136, 118.800],
  ["M7", 34.136, 140.400],
  ["M7", 34.136, 162.000],
  ["M7", 34.136, 183.600],
  ["M7", 34.136, 205.200],
  ["M7", 34.136, 226.800],
  ["M7", 34.136, 248.400],
  ["M7", 34.136, 270.000],
  ["M7", 34.136, 291.600],
  ["M7", 34.136, 313.200],
  ["M7", 34.136, 334.800],
  ["M7", 44.936, 10.800],
  ["M7", 44.936, 32.400],
  ["M7", 44.936, 54.000],
  ["M7", 44.936, 75.600],
  ["M7", 44.936, 97.200],
  ["M7", 44.936, 118.800],
  ["M7", 44.936, 140.400],
  ["M7", 44.936, 162.000],
  ["M7", 44.936, 183.600],
  ["M7", 44.936, 205.200],
  ["M7", 44.936, 226.800],
  ["M7", 44.936, 248.400],
  ["M7", 44.936, 270.000],
  ["M7", 44.936, 291.600],
  ["M7", 44.936, 313.200],
  ["M7", 44.936, 334.800],
  ["M7", 55.736, 10.800],
  ["M7", 55.736, 32.400],
  ["M7", 55.736, 54.000],
  ["M7", 55.736, 75.600],
  ["M7", 55.736, 97.200],
  ["M7", 55.736, 118.800],
  ["M7", 55.736, 140.400],
  ["M7", 55.736, 162.000],
  ["M7", 55.736, 183.600],
  ["M7", 55.736, 205.200],
  ["M7", 55.736, 226.800],
  ["M7", 55.736, 248.400],
  ["M7", 55.736, 270.000],
  ["M7", 55.736, 291.600],
  ["M7", 55.736, 313.200],
  ["M7", 55.736, 334.800],
  ["M7", 66.536, 10.800],
  ["M7", 66.536, 32.400],
  ["M7", 66.536, 54.000],
  ["M7", 66.536, 75.600],
  ["M7", 66.536, 97.200],
  ["M7", 66.536, 118.800],
  ["M7", 66.536, 140.400],
  ["M7", 66.536, 162.000],
  ["M7", 66.536, 183.600],
  ["M7", 66.536, 205.200],
  ["M7", 66.536, 226.800],
  ["M7", 66.536, 248.400],
  ["M7", 66.536, 270.000],
  ["M7", 66.536, 291.600],
  ["M7", 66.536, 313.200],
  ["M7", 66.536, 334.800],
  ["M7", 77.336, 10.800],
  ["M7", 77.336, 32.400],
  ["M7", 77.336, 54.000],
  ["M7", 77.336, 75.600],
  ["M7", 77.336, 97.200],
  ["M7", 77.336, 118.800],
  ["M7", 77.336, 140.400],
  ["M7", 77.336, 162.000],
  ["M7", 77.336, 183.600],
  ["M7", 77.336, 205.200],
  ["M7", 77.336, 226.800],
  ["M7", 77.336, 248.400],
  ["M7", 77.336, 270.000],
  ["M7", 77.336, 291.600],
  ["M7", 77.336, 313.200],
  ["M7", 77.336, 334.800],
  ["M7", 88.136, 10.800],
  ["M7", 88.136, 32.400],
  ["M7", 88.136, 54.000],
  ["M7", 88.136, 75.600],
  ["M7", 88.136, 97.200],
  ["M7", 88.136, 118.800],
  ["M7", 88.136, 140.400],
  ["M7", 88.136, 162.000],
  ["M7", 88.136, 183.600],
  ["M7", 88.136, 205.200],
  ["M7", 88.136, 226.800],
  ["M7", 88.136, 248.400],
  ["M7", 88.136, 270.000],
  ["M7", 88.136, 291.600],
  ["M7", 88.136, 313.200],
  ["M7", 88.136, 334.800],
  ["M7", 98.936, 10.800],
  ["M7", 98.936, 32.400],
  ["M7", 98.936, 54.000],
  ["M7", 98.936, 75.600],
  ["M7", 98.936, 97.200],
  ["M7", 98.936, 118.800],
  ["M7", 98.936, 140.400],
  ["M7", 98.936, 162.000],
  ["M7", 98.936, 183.600],
  ["M7", 98.936, 205.200],
  ["M7", 98.936, 226.800],
  ["M7", 98.936, 248.400],
  ["M7", 98.936, 270.000],
  ["M7", 98.936, 291.600],
  ["M7", 98.936, 313.200],
  ["M7", 98.936, 334.800],
  ["M7", 109.736, 10.800],
  ["M7", 109.736, 32.400],
  ["M7", 109.736, 54.000],
  ["M7", 109.736, 75.600],
  ["M7", 109.736, 97.200],
  ["M7", 109.736, 118.800],
  ["M7", 109.736, 140.400],
  ["M7", 109.736, 162.000],
  ["M7", 109.736, 183.600],
  ["M7", 109.736, 205.200],
  ["M7", 109.736, 226.800],
  ["M7", 109.736, 248.400],
  ["M7", 109.736, 270.000],
  ["M7", 109.736, 291.600],
  ["M7", 109.736, 313.200],
  ["M7", 109.736, 334.800],
  ["M7", 120.536, 10.800],
  ["M7", 120.536, 32.400],
  ["M7", 120.536, 54.000],
  ["M7", 120.536, 75.600],
  ["M7", 120.536, 97.200],
  ["M7", 120.536, 118.800],
  ["M7", 120.536, 140.400],
  ["M7", 120.536, 162.000],
  ["M7", 120.536, 183.600],
  ["M7", 120.536, 205.200],
  ["M7", 120.536, 226.800],
  ["M7", 120.536, 248.400],
  ["M7", 120.536, 270.000],
  ["M7", 120.536, 291.600],
  ["M7", 120.536, 313.200],
  ["M7", 120.536, 334.800],
  ["M7", 131.336, 10.800],
  ["M7", 131.336, 32.400],
  ["M7", 131.336, 54.000],
  ["M7", 131.336, 75.600],
  ["M7", 131.336, 97.200],
  ["M7", 131.336, 118.800],
  ["M7", 131.336, 140.400],
  ["M7", 131.336, 162.000],
  ["M7", 131.336, 183.600],
  ["M7", 131.336, 205.200],
  ["M7", 131.336, 226.800],
  ["M7", 131.336, 248.400],
  ["M7", 131.336, 270.000],
  ["M7", 131.336, 291.600],
  ["M7", 131.336, 313.200],
  ["M7", 131.336, 334.800],
  ["M7", 142.136, 10.800],
  ["M7", 142.136, 32.400],
  ["M7", 142.136, 54.000],
  ["M7", 142.136, 75.600],
  ["M7", 142.136, 97.200],
  ["M7", 142.136, 118.800],
  ["M7", 142.136, 140.400],
  ["M7", 142.136, 162.000],
  ["M7", 142.136, 183.600],
  ["M7", 142.136, 205.200],
  ["M7", 142.136, 226.800],
  ["M7", 142.136, 248.400],
  ["M7", 142.136, 270.000],
  ["M7", 142.136, 291.600],
  ["M7", 142.136, 313.200],
  ["M7", 142.136, 334.800],
  ["M7", 152.936, 10.800],
  ["M7", 152.936, 32.400],
  ["M7", 152.936, 54.000],
  ["M7", 152.936, 75.600],
  ["M7", 152.936, 97.200],
  ["M7", 152.936, 118.800],
  ["M7", 152.936, 140.400],
  ["M7", 152.936, 162.000],
  ["M7", 152.936, 183.600],
  ["M7", 152.936, 205.200],
  ["M7", 152.936, 226.800],
  ["M7", 152.936, 248.400],
  ["M7", 152.936, 270.000],
  ["M7", 152.936, 291.600],
  ["M7", 152.936, 313.200],
  ["M7", 152.936, 334.800],
  ["M7", 163.736, 10.800],
  ["M7", 163.736, 32.400],
  ["M7", 163.736, 54.000],
  ["M7", 163.736, 75.600],
  ["M7", 163.736, 97.200],
  ["M7", 163.736, 118.800],
  ["M7", 163.736, 140.400],
  ["M7", 163.736, 162.000],
  ["M7", 163.736, 183.600],
  ["M7", 163.736, 205.200],
  ["M7", 163.736, 226.800],
  ["M7", 163.736, 248.400],
  ["M7", 163.736, 270.000],
  ["M7", 163.736, 291.600],
  ["M7", 163.736, 313.200],
  ["M7", 163.736, 334.800],
  ["M7", 174.536, 10.800],
  ["M7", 174.536, 32.400],
  ["M7", 174.536, 54.000],
  ["M7", 174.536, 75.600],
  ["M7", 174.536, 97.200],
  ["M7", 174.536, 118.800],
  ["M7", 174.536, 140.400],
  ["M7", 174.536, 162.000],
  ["M7", 174.536, 183.600],
  ["M7", 174.536, 205.200],
  ["M7", 174.536, 226.800],
  ["M7", 174.536, 248.400],
  ["M7", 174.536, 270.000],
  ["M7", 174.536, 291.600],
  ["M7", 174.536, 313.200],
  ["M7", 174.536, 334.800],
  ["M7", 185.336, 10.800],
  ["M7", 185.336, 32.400],
  ["M7", 185.336, 54.000],
  ["M7", 185.336, 75.600],
  ["M7", 185.336, 97.200],
  ["M7", 185.336, 118.800],
  ["M7", 185.336, 140.400],
  ["M7", 185.336, 162.000],
  ["M7", 185.336, 183.600],
  ["M7", 185.336, 205.200],
  ["M7", 185.336, 226.800],
  ["M7", 185.336, 248.400],
  ["M7", 185.336, 270.000],
  ["M7", 185.336, 291.600],
  ["M7", 185.336, 313.200],
  ["M7", 185.336, 334.800],
  ["M7", 188.072, 10.800],
  ["M7", 188.072, 32.400],
  ["M7", 188.072, 54.000],
  ["M7", 188.072, 75.600],
  ["M7", 188.072, 97.200],
  ["M7", 188.072, 118.800],
  ["M7", 188.072, 140.400],
  ["M7", 188.072, 162.000],
  ["M7", 188.072, 183.600],
  ["M7", 188.072, 205.200],
  ["M7", 188.072, 226.800],
  ["M7", 188.072, 248.400],
  ["M7", 188.072, 270.000],
  ["M7", 188.072, 291.600],
  ["M7", 188.072, 313.200],
  ["M7", 188.072, 334.800],
  ["M7", 190.772, 10.800],
  ["M7", 190.772, 32.400],
  ["M7", 190.772, 54.000],
  ["M7", 190.772, 75.600],
  ["M7", 190.772, 97.200],
  ["M7", 190.772, 118.800],
  ["M7", 190.772, 140.400],
  ["M7", 190.772, 162.000],
  ["M7", 190.772, 183.600],
  ["M7", 190.772, 205.200],
  ["M7", 190.772, 226.800],
  ["M7", 190.772, 248.400],
  ["M7", 190.772, 270.000],
  ["M7", 190.772, 291.600],
  ["M7", 190.772, 313.200],
  ["M7", 190.772, 334.800],
]
sources.VSS = [
  ["M7", 1.000, 10.800],
  ["M7", 1.000, 32.400],
  ["M7", 1.000, 54.000],
  ["M7", 1.000, 75.600],
  ["M7", 1.000, 97.200],
  ["M7", 1.000, 118.800],
  ["M7", 1.000, 140.400],
  ["M7", 1.000, 162.000],
  ["M7", 1.000, 183.600],
  ["M7", 1.000, 205.200],
  ["M7", 1.000, 226.800],
  ["M7", 1.000, 248.400],
  ["M7", 1.000, 270.000],
  ["M7", 1.000, 291.600],
  ["M7", 1.000, 313.200],
  ["M7", 1.000, 334.800],
  ["M7", 11.800, 10.800],
  ["M7", 11.800, 32.400],
  ["M7", 11.800, 54.000],
  ["M7", 11.800, 75.600],
  ["M7", 11.800, 97.200],
  ["M7", 11.800, 118.800],
  ["M7", 11.800, 140.400],
  ["M7", 11.800, 162.000],
  ["M7", 11.800, 183.600],
  ["M7", 11.800, 205.200],
  ["M7", 11.800, 226.800],
  ["M7", 11.800, 248.400],
  ["M7", 11.800, 270.000],
  ["M7", 11.800, 291.600],
  ["M7", 11.800, 313.200],
  ["M7", 11.800, 334.800],
  ["M7", 22.600, 10.800],
  ["M7", 22.600, 32.400],
  ["M7", 22.600, 54.000],
  ["M7", 22.600, 75.600],
  ["M7", 22.600, 97.200],
  ["M7", 22.600, 118.800],
  ["M7", 22.600, 140.400],
  ["M7", 22.600, 162.000],
  ["M7", 22.600, 183.600],
  ["M7", 22.600, 205.200],
  ["M7", 22.600, 226.800],
  ["M7", 22.600, 248.400],
  ["M7", 22.600, 270.000],
  ["M7", 22.600, 291.600],
  ["M7", 22.600, 313.200],
  ["M7", 22.600, 334.800],
  ["M7", 33.400, 10.800],
  ["M7", 33.400, 32.400],
  ["M7", 33.400, 54.000],
  ["M7", 33.400, 75.600],
  ["M7", 33.400, 97.200],
  ["M7", 33.400, 118.800],
  ["M7", 33.400, 140.400],
  ["M7", 33.400, 162.000],
  ["M7", 33.400, 183.600],
  ["M7", 33.400, 205.200],
  ["M7", 33.400, 226.800],
  ["M7", 33.400, 248.400],
  ["M7", 33.400, 270.000],
  ["M7", 33.400, 291.600],
  ["M7", 33.400, 313.200],
  ["M7", 33.400, 334.800],
  ["M7", 44.200, 10.800],
  ["M7", 44.200, 32.400],
  ["M7", 44.200, 54.000],
  ["M7", 44.200, 75.600],
  ["M7", 44.200, 97.200],
  ["M7", 44.200, 118.800],
  ["M7", 44.200, 140.400],
  ["M7", 44.200, 162.000],
  ["M7", 44.200, 183.600],
  ["M7", 44.200, 205.200],
  ["M7", 44.200, 226.800],
  ["M7", 44.200, 248.400],
  ["M7", 44.200, 270.000],
  ["M7", 44.200, 291.600],
  ["M7", 44.200, 313.200],
  ["M7", 44.200, 334.800],
  ["M7", 55.000, 10.800],
  ["M7", 55.000, 32.400],
  ["M7", 55.000, 54.000],
  ["M7", 55.000, 75.600],
  ["M7", 55.000, 97.200],
  ["M7", 55.000, 118.800],
  ["M7", 55.000, 140.400],
  ["M7", 55.000, 162.000],
  ["M7", 55.000, 183.600],
  ["M7", 55.000, 205.200],
  ["M7", 55.000, 226.800],
  ["M7", 55.000, 248.400],
  ["M7", 55.000, 270.000],
  ["M7", 55.000, 291.600],
  ["M7", 55.000, 313.200],
  ["M7", 55.000, 334.800],
  ["M7", 65.800, 10.800],
  ["M7", 65.800, 32.400],
  ["M7", 65.800, 54.000],
  ["M7", 65.800, 75.600],
  ["M7", 65.800, 97.200],
  ["M7", 65.800, 118.800],
  ["M7", 65.800, 140.400],
  ["M7", 65.800, 162.000],
  ["M7", 65.800, 183.600],
  ["M7", 65.800, 205.200],
  ["M7", 65.800, 226.800],
  ["M7", 65.800, 248.400],
  ["M7", 65.800, 270.000],
  ["M7", 65.800, 291.600],
  ["M7", 65.800, 313.200],
  ["M7", 65.800, 334.800],
  ["M7", 76.600, 10.800],
  ["M7", 76.600, 32.400],
  ["M7", 76.600, 54.000],
  ["M7", 76.600, 75.600],
  ["M7", 76.600, 97.200],
  ["M7", 76.600, 118.800],
  ["M7", 76.600, 140.400],
  ["M7", 76.600, 162.000],
  ["M7", 76.600, 183.600],
  ["M7", 76.600, 205.200],
  ["M7", 76.600, 226.800],
  ["M7", 76.600, 248.400],
  ["M7", 76.600, 270.000],
  ["M7", 76.600, 291.600],
  ["M7", 76.600, 313.200],
  ["M7", 76.600, 334.800],
  ["M7", 87.400, 10.800],
  ["M7", 87.400, 32.400],
  ["M7", 87.400, 54.000],
  ["M7", 87.400, 75.600],
  ["M7", 87.400, 97.200],
  ["M7", 87.400, 118.800],
  ["M7", 87.400, 140.400],
  ["M7", 87.400, 162.000],
  ["M7", 87.400, 183.600],
  ["M7", 87.400, 205.200],
  ["M7", 87.400, 226.800],
  ["M7", 87.400, 248.400],
  ["M7", 87.400, 270.000],
  ["M7", 87.400, 291.600],
  ["M7", 87.400, 313.200],
  ["M7", 87.400, 334.800],
  ["M7", 98.200, 10.800],
  ["M7", 98.200, 32.400],
  ["M7", 98.200, 54.000],
  ["M7", 98.200, 75.600],
  ["M7", 98.200, 97.200],
  ["M7", 98.200, 118.800],
  ["M7", 98.200, 140.400],
  ["M7", 98.200, 162.000],
  ["M7", 98.200, 183.600],
  ["M7", 98.200, 205.200],
  ["M7", 98.200, 226.800],
  ["M7", 98.200, 248.400],
  ["M7", 98.200, 270.000],
  ["M7", 98.200, 291.600],
  ["M7", 98.200, 313.200],
  ["M7", 98.200, 334.800],
  ["M7", 109.000, 10.800],
  ["M7", 109.000, 32.400],
  ["M7", 109.000, 54.000],
  ["M7", 109.000, 75.600],
  ["M7", 109.000, 97.200],
  ["M7", 109.000, 118.800],
  ["M7", 109.000, 140.400],
  ["M7", 109.000, 162.000],
  ["M7", 109.000, 183.600],
  ["M7", 109.000, 205.200],
  ["M7", 109.000, 226.800],
  ["M7", 109.000, 248.400],
  ["M7", 109.000, 270.000],
  ["M7", 109.000, 291.600],
  ["M7", 109.000, 313.200],
  ["M7", 109.000, 334.800],
  ["M7", 119.800, 10.800],
  ["M7", 119.800, 32.400],
  ["M7", 119.800, 54.000],
  ["M7", 119.800, 75.600],
  ["M7", 119.800, 97.200],
  ["M7", 119.800, 118.800],
  ["M7", 119.800, 140.400],
  ["M7", 119.800, 162.000],
  ["M7", 119.800, 183.600],
  ["M7", 119.800, 205.200],
  ["M7", 119.800, 226.800],
  ["M7", 119.800, 248.400],
  ["M7", 119.800, 270.000],
  ["M7", 119.800, 291.600],
  ["M7", 119.800, 313.200],
  ["M7", 119.800, 334.800],
  ["M7", 130.600, 10.800],
  ["M7", 130.600, 32.400],
  ["M7", 130.600, 54.000],
  ["M7", 130.600, 75.600],
  ["M7", 130.600, 97.200],
  ["M7", 130.600, 118.800],
  ["M7", 130.600, 140.400],
  ["M7", 130.600, 162.000],
  ["M7", 130.600, 183.600],
  ["M7", 130.600, 205.200],
  ["M7", 130.600, 226.800],
  ["M7", 130.600, 248.400],
  ["M7", 130.600, 270.000],
  ["M7", 130.600, 291.600],
  ["M7", 130.600, 313.200],
  ["M7", 130.600, 334.800],
  ["M7", 141.400, 10.800],
  ["M7", 141.400, 32.400],
  ["M7", 141.400, 54.000],
  ["M7", 141.400, 75.600],
  ["M7", 141.400, 97.200],
  ["M7", 141.400, 118.800],
  ["M7", 141.400, 140.400],
  ["M7", 141.400, 162.000],
  ["M7", 141.400, 183.600],
  ["M7", 141.400, 205.200],
  ["M7", 141.400, 226.800],
  ["M7", 141.400, 248.400],
  ["M7", 141.400, 270.000],
  ["M7", 141.400, 291.600],
  ["M7", 141.400, 313.200],
  ["M7", 141.400, 334.800],
  ["M7", 152.200, 10.800],
  ["M7", 152.200, 32.400],
  ["M7", 152.200, 54.000],
  ["M7", 152.200, 75.600],
  ["M7", 152.200, 97.200],
  ["M7", 152.200, 118.800],
  ["M7", 152.200, 140.400],
  ["M7", 152.200, 162.000],
  ["M7", 152.200, 183.600],
  ["M7", 152.200, 205.200],
  ["M7", 152.200, 226.800],
  ["M7", 152.200, 248.400],
  ["M7", 152.200, 270.000],
  ["M7", 152.200, 291.600],
  ["M7", 152.200, 313.200],
  ["M7", 152.200, 334.800],
  ["M7", 163.000, 10.800],
  ["M7", 163.000, 32.400],
  ["M7", 163.000, 54.000],
  ["M7", 163.000, 75.600],
  ["M7", 163.000, 97.200],
  ["M7", 163.000, 118.800],
  ["M7", 163.000, 140.400],
  ["M7", 163.000, 162.000],
  ["M7", 163.000, 183.600],
  ["M7", 163.000, 205.200],
  ["M7", 163.000, 226.800],
  ["M7", 163.000, 248.400],
  ["M7", 163.000, 270.000],
  ["M7", 163.000, 291.600],
  ["M7", 163.000, 313.200],
  ["M7", 163.000, 334.800],
  ["M7", 173.800, 10.800],
  ["M7", 173.800, 32.400],
  ["M7", 173.800, 54.000],
  ["M7", 173.800, 75.600],
  ["M7", 173.800, 97.200],
  ["M7", 173.800, 118.800],
  ["M7", 173.800, 140.400],
  ["M7", 173.800, 162.000],
  ["M7", 173.800, 183.600],
  ["M7", 173.800, 205.200],
  ["M7", 173.800, 226.800],
  ["M7", 173.800, 248.400],
  ["M7", 173.800, 270.000],
  ["M7", 173.800, 291.600],
  ["M7", 173.800, 313.200],
  ["M7", 173.800, 334.800],
  ["M7", 184.600, 10.800],
  ["M7", 184.600, 32.400],
  ["M7", 184.600, 54.000],
  ["M7", 184.600, 75.600],
  ["M7", 184.600, 97.200],
  ["M7", 184.600, 118.800],
  ["M7", 184.600, 140.400],
  ["M7", 184.600, 162.000],
  ["M7", 184.600, 183.600],
  ["M7", 184.600, 205.200],
  ["M7", 184.600, 226.800],
  ["M7", 184.600, 248.400],
  ["M7", 184.600, 270.000],
  ["M7", 184.600, 291.600],
  ["M7", 184.600, 313.200],
  ["M7", 184.600, 334.800],
  ["M7", 187.336, 10.800],
  ["M7", 187.336, 32.400],
  ["M7", 187.336, 54.000],
  ["M7", 187.336, 75.600],
  ["M7", 187.336, 97.200],
  ["M7", 187.336, 118.800],
  ["M7", 187.336, 140.400],
  ["M7", 187.336, 162.000],
  ["M7", 187.336, 183.600],
  ["M7", 187.336, 205.200],
  ["M7", 187.336, 226.800],
  ["M7", 187.336, 248.400],
  ["M7", 187.336, 270.000],
  ["M7", 187.336, 291.600],
  ["M7", 187.336, 313.200],
  ["M7", 187.336, 334.800],
  ["M7", 190.036, 10.800],
  ["M7", 190.036, 32.400],
  ["M7", 190.036, 54.000],
  ["M7", 190.036, 75.600],
  ["M7", 190.036, 97.200],
  ["M7", 190.036, 118.800],
  ["M7", 190.036, 140.400],
  ["M7", 190.036, 162.000],
  ["M7", 190.036, 183.600],
  ["M7", 190.036, 205.200],
  ["M7", 190.036, 226.800],
  ["M7", 190.036, 248.400],
  ["M7", 190.036, 270.000],
  ["M7", 190.036, 291.600],
  ["M7", 190.036, 313.200],
  ["M7", 190.036, 334.800],
]
