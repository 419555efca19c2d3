# Written by flow/feed_points.tcl from the top's power grid (make feed-points), chip M8 straps every 21.6 um from y = 16.2 um.
[power]
sources.VDD = [
  ["M7", 1.736, 16.200],
  ["M7", 1.736, 37.800],
  ["M7", 1.736, 59.400],
  ["M7", 1.736, 81.000],
  ["M7", 1.736, 102.600],
  ["M7", 1.736, 124.200],
  ["M7", 1.736, 145.800],
  ["M7", 1.736, 167.400],
  ["M7", 1.736, 189.000],
  ["M7", 1.736, 210.600],
  ["M7", 1.736, 232.200],
  ["M7", 1.736, 253.800],
  ["M7", 1.736, 275.400],
  ["M7", 1.736, 297.000],
  ["M7", 1.736, 318.600],
  ["M7", 1.736, 340.200],
  ["M7", 12.536, 16.200],
  ["M7", 12.536, 37.800],
  ["M7", 12.536, 59.400],
  ["M7", 12.536, 81.000],
  ["M7", 12.536, 102.600],
  ["M7", 12.536, 124.200],
  ["M7", 12.536, 145.800],
  ["M7", 12.536, 167.400],
  ["M7", 12.536, 189.000],
  ["M7", 12.536, 210.600],
  ["M7", 12.536, 232.200],
  ["M7", 12.536, 253.800],
  ["M7", 12.536, 275.400],
  ["M7", 12.536, 297.000],
  ["M7", 12.536, 318.600],
  ["M7", 12.536, 340.200],
  ["M7", 23.336, 16.200],
  ["M7", 23.336, 37.800],
  ["M7", 23.336, 59.400],
  ["M7", 23.336, 81.000],
  ["M7", 23.336, 102.600],
  ["M7", 23.336, 124.200],
  ["M7", 23.336, 145.800],
  ["M7", 23.336, 167.400],
  ["M7", 23.336, 189.000],
  ["M7", 23.336, 210.600],
  ["M7", 23.336, 232.200],
  ["M7", 23.336, 253.800],
  ["M7", 23.336, 275.400],
  ["M7", 23.336, 297.000],
  ["M7", 23.336, 318.600],
  ["M7", 23.336, 340.200],
  ["M7", 34.136, 16.200],
  ["M7", 34.136, 37.800],
  ["M7", 34.136, 59.400],
  ["M7", 34.136, 81.000],
  ["M7", 34.136, 102.600],
  ["M7", 34.136, 124.200],
  ["M7", 34.136, 145.800],
  ["M7", 34.136, 167.400],
  ["M7", 34.136, 189.000],
  ["M7", 34.136, 210.600],
  ["M7", 34.136, 232.200],
  ["M7", 34.136, 253.800],
  ["M7", 34.136, 275.400],
  ["M7", 34.136, 297.000],
  ["M7", 34.136, 318.600],
  ["M7", 34.136, 340.200],
  ["M7", 44.936, 16.200],
  ["M7", 44.936, 37.800],
  ["M7", 44.936, 59.400],
  ["M7", 44.936, 81.000],
  ["M7", 44.936, 102.600],
  ["M7", 44.936, 124.200],
  ["M7", 44.936, 145.800],
  ["M7", 44.936, 167.400],
  ["M7", 44.936, 189.000],
  ["M7", 44.936, 210.600],
  ["M7", 44.936, 232.200],
  ["M7", 44.936, 253.800],
  ["M7", 44.936, 275.400],
  ["M7", 44.936, 297.000],
  ["M7", 44.936, 318.600],
  ["M7", 44.936, 340.200],
  ["M7", 55.736, 16.200],
  ["M7", 55.736, 37.800],
  ["M7", 55.736, 59.400],
  ["M7", 55.736, 81.000],
  ["M7", 55.736, 102.600],
  ["M7", 55.736, 124.200],
  ["M7", 55.736, 145.800],
  ["M7", 55.736, 167.400],
  ["M7", 55.736, 189.000],
  ["M7", 55.736, 210.600],
  ["M7", 55.736, 232.200],
  ["M7", 55.736, 253.800],
  ["M7", 55.736, 275.400],
  ["M7", 55.736, 297.000],
  ["M7", 55.736, 318.600],
  ["M7", 55.736, 340.200],
  ["M7", 66.536, 16.200],
  ["M7", 66.536, 37.800],
  ["M7", 66.536, 59.400],
  ["M7", 66.536, 81.000],
  ["M7", 66.536, 102.600],
  ["M7", 66.536, 124.200],
  ["M7", 66.536, 145.800],
  ["M7", 66.536, 167.400],
  ["M7", 66.536, 189.000],
  ["M7", 66.536, 210.600],
  ["M7", 66.536, 232.200],
  ["M7", 66.536, 253.800],
  ["M7", 66.536, 275.400],
  ["M7", 66.536, 297.000],
  ["M7", 66.536, 318.600],
  ["M7", 66.536, 340.200],
  ["M7", 77.336, 16.200],
  ["M7", 77.336, 37.800],
  ["M7", 77.336, 59.400],
  ["M7", 77.336, 81.000],
  ["M7", 77.336, 102.600],
  ["M7", 77.336, 124.200],
  ["M7", 77.336, 145.800],
  ["M7", 77.336, 167.400],
  ["M7", 77.336, 189.000],
  ["M7", 77.336, 210.600],
  ["M7", 77.336, 232.200],
  ["M7", 77.336, 253.800],
  ["M7", 77.336, 275.400],
  ["M7", 77.336, 297.000],
  ["M7", 77.336, 318.600],
  ["M7", 77.336, 340.200],
  ["M7", 88.136, 16.200],
  ["M7", 88.136, 37.800],
  ["M7", 88.136, 59.400],
  ["M7", 88.136, 81.000],
  ["M7", 88.136, 102.600],
  ["M7", 88.136, 124.200],
  ["M7", 88.136, 145.800],
  ["M7", 88.136, 167.400],
  ["M7", 88.136, 189.000],
  ["M7", 88.136, 210.600],
  ["M7", 88.136, 232.200],
  ["M7", 88.136, 253.800],
  ["M7", 88.136, 275.400],
  ["M7", 88.136, 297.000],
  ["M7", 88.136, 318.600],
  ["M7", 88.136, 340.200],
  ["M7", 98.936, 16.200],
  ["M7", 98.936, 37.800],
  ["M7", 98.936, 59.400],
  ["M7", 98.936, 81.000],
  ["M7", 98.936, 102.600],
  ["M7", 98.936, 124.200],
  ["M7", 98.936, 145.800],
  ["M7", 98.936, 167.400],
  ["M7", 98.936, 189.000],
  ["M7", 98.936, 210.600],
  ["M7", 98.936, 232.200],
  ["M7", 98.936, 253.800],
  ["M7", 98.936, 275.400],
  ["M7", 98.936, 297.000],
  ["M7", 98.936, 318.600],
  ["M7", 98.936, 340.200],
  ["M7", 109.736, 16.200],
  ["M7", 109.736, 37.800],
  ["M7", 109.736, 59.400],
  ["M7", 109.736, 81.000],
  ["M7", 109.736, 102.600],
  ["M7", 109.736, 124.200],
  ["M7", 109.736, 145.800],
  ["M7", 109.736, 167.400],
  ["M7", 109.736, 189.000],
  ["M7", 109.736, 210.600],
  ["M7", 109.736, 232.200],
  ["M7", 109.736, 253.800],
  ["M7", 109.736, 275.400],
  ["M7", 109.736, 297.000],
  ["M7", 109.736, 318.600],
  ["M7", 109.736, 340.200],
  ["M7", 120.536, 16.200],
  ["M7", 120.536, 37.800],
  ["M7", 120.536, 59.400],
  ["M7", 120.536, 81.000],
  ["M7", 120.536, 102.600],
  ["M7", 120.536, 124.200],
  ["M7", 120.536, 145.800],
  ["M7", 120.536, 167.400],
  ["M7", 120.536, 189.000],
  ["M7", 120.536, 210.600],
  ["M7", 120.536, 232.200],
  ["M7", 120.536, 253.800],
  ["M7", 120.536, 275.400],
  ["M7", 120.536, 297.000],
  ["M7", 120.536, 318.600],
  ["M7", 120.536, 340.200],
  ["M7", 131.336, 16.200],
  ["M7", 131.336, 37.800],
  ["M7", 131.336, 59.400],
  ["M7", 131.336, 81.000],
  ["M7", 131.336, 102.600],
  ["M7", 131.336, 124.200],
  ["M7", 131.336, 145.800],
  ["M7", 131.336, 167.400],
  ["M7", 131.336, 189.000],
  ["M7", 131.336, 210.600],
  ["M7", 131.336, 232.200],
  ["M7", 131.336, 253.800],
  ["M7", 131.336, 275.400],
  ["M7", 131.336, 297.000],
  ["M7", 131.336, 318.600],
  ["M7", 131.336, 340.200],
  ["M7", 142.136, 16.200],
  ["M7", 142.136, 37.800],
  ["M7", 142.136, 59.400],
  ["M7", 142.136, 81.000],
  ["M7", 142.136, 102.600],
  ["M7", 142.136, 124.200],
  ["M7", 142.136, 145.800],
  ["M7", 142.136, 167.400],
  ["M7", 142.136, 189.000],
  ["M7", 142.136, 210.600],
  ["M7", 142.136, 232.200],
  ["M7", 142.136, 253.800],
  ["M7", 142.136, 275.400],
  ["M7", 142.136, 297.000],
  ["M7", 142.136, 318.600],
  ["M7", 142.136, 340.200],
  ["M7", 152.936, 16.200],
  ["M7", 152.936, 37.800],
  ["M7", 152.936, 59.400],
  ["M7", 152.936, 81.000],
  ["M7", 152.936, 102.600],
  ["M7", 152.936, 124.200],
  ["M7", 152.936, 145.800],
  ["M7", 152.936, 167.400],
  ["M7", 152.936, 189.000],
  ["M7", 152.936, 210.600],
  ["M7", 152.936, 232.200],
  ["M7", 152.936, 253.800],
  ["M7", 152.936, 275.400],
  ["M7", 152.936, 297.000],
  ["M7", 152.936, 318.600],
  ["M7", 152.936, 340.200],
  ["M7", 163.736, 16.200],
  ["M7", 163.736, 37.800],
  ["M7", 163.736, 59.400],
  ["M7", 163.736, 81.000],
  ["M7", 163.736, 102.600],
  ["M7", 163.736, 124.200],
  ["M7", 163.736, 145.800],
  ["M7", 163.736, 167.400],
  ["M7", 163.736, 189.000],
  ["M7", 163.736, 210.600],
  ["M7", 163.736, 232.200],
  ["M7", 163.736, 253.800],
  ["M7", 163.736, 275.400],
  ["M7", 163.736, 297.000],
  ["M7", 163.736, 318.600],
  ["M7", 163.736, 340.200],
  ["M7", 174.536, 16.200],
  ["M7", 174.536, 37.800],
  ["M7", 174.536, 59.400],
  ["M7", 174.536, 81.000],
  ["M7", 174.536, 102.600],
  ["M7", 174.536, 124.200],
  ["M7", 174.536, 145.800],
  ["M7", 174.536, 167.400],
  ["M7", 174.536, 189.000],
  ["M7", 174.536, 210.600],
  ["M7", 174.536, 232.200],
  ["M7", 174.536, 253.800],
  ["M7", 174.536, 275.400],
  ["M7", 174.536, 297.000],
  ["M7", 174.536, 318.600],
  ["M7", 174.536, 340.200],
  ["M7", 185.336, 16.200],
  ["M7", 185.336, 37.800],
  ["M7", 185.336, 59.400],
  ["M7", 185.336, 81.000],
  ["M7", 185.336, 102.600],
  ["M7", 185.336, 124.200],
  ["M7", 185.336, 145.800],
  ["M7", 185.336, 167.400],
  ["M7", 185.336, 189.000],
  ["M7", 185.336, 210.600],
  ["M7", 185.336, 232.200],
  ["M7", 185.336, 253.800],
  ["M7", 185.336, 275.400],
  ["M7", 185.336, 297.000],
  ["M7", 185.336, 318.600],
  ["M7", 185.336, 340.200],
  ["M7", 188.072, 16.200],
  ["M7", 188.072, 37.800],
  ["M7", 188.072, 59.400],
  ["M7", 188.072, 81.000],
  ["M7", 188.072, 102.600],
  ["M7", 188.072, 124.200],
  ["M7", 188.072, 145.800],
  ["M7", 188.072, 167.400],
  ["M7", 188.072, 189.000],
  ["M7", 188.072, 210.600],
  ["M7", 188.072, 232.200],
  ["M7", 188.072, 253.800],
  ["M7", 188.072, 275.400],
  ["M7", 188.072, 297.000],
  ["M7", 188.072, 318.600],
  ["M7", 188.072, 340.200],
  ["M7", 190.772, 16.200],
  ["M7", 190.772, 37.800],
  ["M7", 190.772, 59.400],
  ["M7", 190.772, 81.000],
  ["M7", 190.772, 102.600],
  ["M7", 190.772, 124.200],
  ["M7", 190.772, 145.800],
  ["M7", 190.772, 167.400],
  ["M7", 190.772, 189.000],
  ["M7", 190.772, 210.600],
  ["M7", 190.772, 232.200],
  ["M7", 190.772, 253.800],
  ["M7", 190.772, 275.400],
  ["M7", 190.772, 297.000],
  ["M7", 190.772, 318.600],
  ["M7", 190.772, 340.200],
]
sources.VSS = [
  ["M7", 1.000, 16.200],
  ["M7", 1.000, 37.800],
  ["M7", 1.000, 59.400],
  ["M7", 1.000, 81.000],
  ["M7", 1.000, 102.600],
  ["M7", 1.000, 124.200],
  ["M7", 1.000, 145.800],
  ["M7", 1.000, 167.400],
  ["M7", 1.000, 189.000],
  ["M7", 1.000, 210.600],
  ["M7", 1.000, 232.200],
  ["M7", 1.000, 253.800],
  ["M7", 1.000, 275.400],
  ["M7", 1.000, 297.000],
  ["M7", 1.000, 318.600],
  ["M7", 1.000, 340.200],
  ["M7", 11.800, 16.200],
  ["M7", 11.800, 37.800],
  ["M7", 11.800, 59.400],
  ["M7", 11.800, 81.000],
  ["M7", 11.800, 102.600],
  ["M7", 11.800, 124.200],
  ["M7", 11.800, 145.800],
  ["M7", 11.800, 167.400],
  ["M7", 11.800, 189.000],
  ["M7", 11.800, 210.600],
  ["M7", 11.800, 232.200],
  ["M7", 11.800, 253.800],
  ["M7", 11.800, 275.400],
  ["M7", 11.800, 297.000],
  ["M7", 11.800, 318.600],
  ["M7", 11.800, 340.200],
  ["M7", 22.600, 16.200],
  ["M7", 22.600, 37.800],
  ["M7", 22.600, 59.400],
  ["M7", 22.600, 81.000],
  ["M7", 22.600, 102.600],
  ["M7", 22.600, 124.200],
  ["M7", 22.600, 145.800],
  ["M7", 22.600, 167.400],
  ["M7", 22.600, 189.000],
  ["M7", 22.600, 210.600],
  ["M7", 22.600, 232.200],
  ["M7", 22.600, 253.800],
  ["M7", 22.600, 275.400],
  ["M7", 22.600, 297.000],
  ["M7", 22.600, 318.600],
  ["M7", 22.600, 340.200],
  ["M7", 33.400, 16.200],
  ["M7", 33.400, 37.800],
  ["M7", 33.400, 59.400],
  ["M7", 33.400, 81.000],
  ["M7", 33.400, 102.600],
  ["M7", 33.400, 124.200],
  ["M7", 33.400, 145.800],
  ["M7", 33.400, 167.400],
  ["M7", 33.400, 189.000],
  ["M7", 33.400, 210.600],
  ["M7", 33.400, 232.200],
  ["M7", 33.400, 253.800],
  ["M7", 33.400, 275.400],
  ["M7", 33.400, 297.000],
  ["M7", 33.400, 318.600],
  ["M7", 33.400, 340.200],
  ["M7", 44.200, 16.200],
  ["M7", 44.200, 37.800],
  ["M7", 44.200, 59.400],
  ["M7", 44.200, 81.000],
  ["M7", 44.200, 102.600],
  ["M7", 44.200, 124.200],
  ["M7", 44.200, 145.800],
  ["M7", 44.200, 167.400],
  ["M7", 44.200, 189.000],
  ["M7", 44.200, 210.600],
  ["M7", 44.200, 232.200],
  ["M7", 44.200, 253.800],
  ["M7", 44.200, 275.400],
  ["M7", 44.200, 297.000],
  ["M7", 44.200, 318.600],
  ["M7", 44.200, 340.200],
  ["M7", 55.000, 16.200],
  ["M7", 55.000, 37.800],
  ["M7", 55.000, 59.400],
  ["M7", 55.000, 81.000],
  ["M7", 55.000, 102.600],
  ["M7", 55.000, 124.200],
  ["M7", 55.000, 145.800],
  ["M7", 55.000, 167.400],
  ["M7", 55.000, 189.000],
  ["M7", 55.000, 210.600],
  ["M7", 55.000, 232.200],
  ["M7", 55.000, 253.800],
  ["M7", 55.000, 275.400],
  ["M7", 55.000, 297.000],
  ["M7", 55.000, 318.600],
  ["M7", 55.000, 340.200],
  ["M7", 65.800, 16.200],
  ["M7", 65.800, 37.800],
  ["M7", 65.800, 59.400],
  ["M7", 65.800, 81.000],
  ["M7", 65.800, 102.600],
  ["M7", 65.800, 124.200],
  ["M7", 65.800, 145.800],
  ["M7", 65.800, 167.400],
  ["M7", 65.800, 189.000],
  ["M7", 65.800, 210.600],
  ["M7", 65.800, 232.200],
  ["M7", 65.800, 253.800],
  ["M7", 65.800, 275.400],
  ["M7", 65.800, 297.000],
  ["M7", 65.800, 318.600],
  ["M7", 65.800, 340.200],
  ["M7", 76.600, 16.200],
  ["M7", 76.600, 37.800],
  ["M7", 76.600, 59.400],
  ["M7", 76.600, 81.000],
  ["M7", 76.600, 102.600],
  ["M7", 76.600, 124.200],
  ["M7", 76.600, 145.800],
  ["M7", 76.600, 167.400],
  ["M7", 76.600, 189.000],
  ["M7", 76.600, 210.600],
  ["M7", 76.600, 232.200],
  ["M7", 76.600, 253.800],
  ["M7", 76.600, 275.400],
  ["M7", 76.600, 297.000],
  ["M7", 76.600, 318.600],
  ["M7", 76.600, 340.200],
  ["M7", 87.400, 16.200],
  ["M7", 87.400, 37.800],
  ["M7", 87.400, 59.400],
  ["M7", 87.400, 81.000],
  ["M7", 87.400, 102.600],
  ["M7", 87.400, 124.200],
  ["M7", 87.400, 145.800],
  ["M7", 87.400, 167.400],
  ["M7", 87.400, 189.000],
  ["M7", 87.400, 210.600],
  ["M7", 87.400, 232.200],
  ["M7", 87.400, 253.800],
  ["M7", 87.400, 275.400],
  ["M7", 87.400, 297.000],
  ["M7", 87.400, 318.600],
  ["M7", 87.400, 340.200],
  ["M7", 98.200, 16.200],
  ["M7", 98.200, 37.800],
  ["M7", 98.200, 59.400],
  ["M7", 98.200, 81.000],
  ["M7", 98.200, 102.600],
  ["M7", 98.200, 124.200],
  ["M7", 98.200, 145.800],
  ["M7", 98.200, 167.400],
  ["M7", 98.200, 189.000],
  ["M7", 98.200, 210.600],
  ["M7", 98.200, 232.200],
  ["M7", 98.200, 253.800],
  ["M7", 98.200, 275.400],
  ["M7", 98.200, 297.000],
  ["M7", 98.200, 318.600],
  ["M7", 98.200, 340.200],
  ["M7", 109.000, 16.200],
  ["M7", 109.000, 37.800],
  ["M7", 109.000, 59.400],
  ["M7", 109.000, 81.000],
  ["M7", 109.000, 102.600],
  ["M7", 109.000, 124.200],
  ["M7", 109.000, 145.800],
  ["M7", 109.000, 167.400],
  ["M7", 109.000, 189.000],
  ["M7", 109.000, 210.600],
  ["M7", 109.000, 232.200],
  ["M7", 109.000, 253.800],
  ["M7", 109.000, 275.400],
  ["M7", 109.000, 297.000],
  ["M7", 109.000, 318.600],
  ["M7", 109.000, 340.200],
  ["M7", 119.800, 16.200],
  ["M7", 119.800, 37.800],
  ["M7", 119.800, 59.400],
  ["M7", 119.800, 81.000],
  ["M7", 119.800, 102.600],
  ["M7", 119.800, 124.200],
  ["M7", 119.800, 145.800],
  ["M7", 119.800, 167.400],
  ["M7", 119.800, 189.000],
  ["M7", 119.800, 210.600],
  ["M7", 119.800, 232.200],
  ["M7", 119.800, 253.800],
  ["M7", 119.800, 275.400],
  ["M7", 119.800, 297.000],
  ["M7", 119.800, 318.600],
  ["M7", 119.800, 340.200],
  ["M7", 130.600, 16.200],
  ["M7", 130.600, 37.800],
  ["M7", 130.600, 59.400],
  ["M7", 130.600, 81.000],
  ["M7", 130.600, 102.600],
  ["M7", 130.600, 124.200],
  ["M7", 130.600, 145.800],
  ["M7", 130.600, 167.400],
  ["M7", 130.600, 189.000],
  ["M7", 130.600, 210.600],
  ["M7", 130.600, 232.200],
  ["M7", 130.600, 253.800],
  ["M7", 130.600, 275.400],
  ["M7", 130.600, 297.000],
  ["M7", 130.600, 318.600],
  ["M7", 130.600, 340.200],
  ["M7", 141.400, 16.200],
  ["M7", 141.400, 37.800],
  ["M7", 141.400, 59.400],
  ["M7", 141.400, 81.000],
  ["M7", 141.400, 102.600],
  ["M7", 141.400, 124.200],
  ["M7", 141.400, 145.800],
  ["M7", 141.400, 167.400],
  ["M7", 141.400, 189.000],
  ["M7", 141.400, 210.600],
  ["M7", 141.400, 232.200],
  ["M7", 141.400, 253.800],
  ["M7", 141.400, 275.400],
  ["M7", 141.400, 297.000],
  ["M7", 141.400, 318.600],
  ["M7", 141.400, 340.200],
  ["M7", 152.200, 16.200],
  ["M7", 152.200, 37.800],
  ["M7", 152.200, 59.400],
  ["M7", 152.200, 81.000],
  ["M7", 152.200, 102.600],
  ["M7", 152.200, 124.200],
  ["M7", 152.200, 145.800],
  ["M7", 152.200, 167.400],
  ["M7", 152.200, 189.000],
  ["M7", 152.200, 210.600],
  ["M7", 152.200, 232.200],
  ["M7", 152.200, 253.800],
  ["M7", 152.200, 275.400],
  ["M7", 152.200, 297.000],
  ["M7", 152.200, 318.600],
  ["M7", 152.200, 340.200],
  ["M7", 163.000, 16.200],
  ["M7", 163.000, 37.800],
  ["M7", 163.000, 59.400],
  ["M7", 163.000, 81.000],
  ["M7", 163.000, 102.600],
  ["M7", 163.000, 124.200],
  ["M7", 163.000, 145.800],
  ["M7", 163.000, 167.400],
  ["M7", 163.000, 189.000],
  ["M7", 163.000, 210.600],
  ["M7", 163.000, 232.200],
  ["M7", 163.000, 253.800],
  ["M7", 163.000, 275.400],
  ["M7", 163.000, 297.000],
  ["M7", 163.000, 318.600],
  ["M7", 163.000, 340.200],
  ["M7", 173.800, 16.200],
  ["M7", 173.800, 37.800],
  ["M7", 173.800, 59.400],
  ["M7", 173.800, 81.000],
  ["M7", 173.800, 102.600],
  ["M7", 173.800, 124.200],
  ["M7", 173.800, 145.800],
  ["M7", 173.800, 167.400],
  ["M7", 173.800, 189.000],
  ["M7", 173.800, 210.600],
  ["M7", 173.800, 232.200],
  ["M7", 173.800, 253.800],
  ["M7", 173.800, 275.400],
  ["M7", 173.800, 297.000],
  ["M7", 173.800, 318.600],
  ["M7", 173.800, 340.200],
  ["M7", 184.600, 16.200],
  ["M7", 184.600, 37.800],
  ["M7", 184.600, 59.400],
  ["M7", 184.600, 81.000],
  ["M7", 184.600, 102.600],
  ["M7", 184.600, 124.200],
  ["M7", 184.600, 145.800],
  ["M7", 184.600, 167.400],
  ["M7", 184.600, 189.000],
  ["M7", 184.600, 210.600],
  ["M7", 184.600, 232.200],
  ["M7", 184.600, 253.800],
  ["M7", 184.600, 275.400],
  ["M7", 184.600, 297.000],
  ["M7", 184.600, 318.600],
  ["M7", 184.600, 340.200],
  ["M7", 187.336, 16.200],
  ["M7", 187.336, 37.800],
  ["M7", 187.336, 59.400],
  ["M7", 187.336, 81.000],
  ["M7", 187.336, 102.600],
  ["M7", 187.336, 124.200],
  ["M7", 187.336, 145.800],
  ["M7", 187.336, 167.400],
  ["M7", 187.336, 189.000],
  ["M7", 187.336, 210.600],
  ["M7", 187.336, 232.200],
  ["M7", 187.336, 253.800],
  ["M7", 187.336, 275.400],
  ["M7", 187.336, 297.000],
  ["M7", 187.336, 318.600],
  ["M7", 187.336, 340.200],
  ["M7", 190.036, 16.200],
  ["M7", 190.036, 37.800],
  ["M7", 190.036, 59.400],
  ["M7", 190.036, 81.000],
  ["M7", 190.036, 102.600],
  ["M7", 190.036, 124.200],
  ["M7", 190.036, 145.800],
  ["M7", 190.036, 167.400],
  ["M7", 190.036, 189.000],
  ["M7", 190.036, 210.600],
  ["M7", 190.036, 232.200],
  ["M7", 190.036, 253.800],
  ["M7", 190.036, 275.400],
  ["M7", 190.036, 297.000],
  ["M7", 190.036, 318.600],
  ["M7", 190.036, 340.200],
]
