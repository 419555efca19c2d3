# Written by flow/feed_points.tcl from the top's power grid (make feed-points), chip M8 straps every 21.6 um from y = 5.4 um.
[power]
sources.VDD = [
  ["M7", 1.736, 5.400],
  ["M7", 1.736, 27.000],
  ["M7", 1.736, 48.600],
  ["M7", 1.736, 70.200],
  ["M7", 1.736, 91.800],
  ["M7", 1.736, 113.400],
  ["M7", 1.736, 135.000],
  ["M7", 1.736, 156.600],
  ["M7", 1.736, 178.200],
  ["M7", 1.736, 199.800],
  ["M7", 1.736, 221.400],
  ["M7", 1.736, 243.000],
  ["M7", 1.736, 264.600],
  ["M7", 1.736, 286.200],
  ["M7", 1.736, 307.800],
  ["M7", 1.736, 329.400],
  ["M7", 12.536, 5.400],
  ["M7", 12.536, 27.000],
  ["M7", 12.536, 48.600],
  ["M7", 12.536, 70.200],
  ["M7", 12.536, 91.800],
  ["M7", 12.536, 113.400],
  ["M7", 12.536, 135.000],
  ["M7", 12.536, 156.600],
  ["M7", 12.536, 178.200],
  ["M7", 12.536, 199.800],
  ["M7", 12.536, 221.400],
  ["M7", 12.536, 243.000],
  ["M7", 12.536, 264.600],
  ["M7", 12.536, 286.200],
  ["M7", 12.536, 307.800],
  ["M7", 12.536, 329.400],
  ["M7", 23.336, 5.400],
  ["M7", 23.336, 27.000],
  ["M7", 23.336, 48.600],
  ["M7", 23.336, 70.200],
  ["M7", 23.336, 91.800],
  ["M7", 23.336, 113.400],
  ["M7", 23.336, 135.000],
  ["M7", 23.336, 156.600],
  ["M7", 23.336, 178.200],
  ["M7", 23.336, 199.800],
  ["M7", 23.336, 221.400],
  ["M7", 23.336, 243.000],
  ["M7", 23.336, 264.600],
  ["M7", 23.336, 286.200],
  ["M7", 23.336, 307.800],
  ["M7", 23.336, 329.400],
  ["M7", 34.136, 5.400],
  ["M7", 34.136, 27.000],
  ["M7", 34.136, 48.600],
  ["M7", 34.136, 70.200],
  ["M7", 34.136, 91.800],
  ["M7", 34.136, 113.400],
  ["M7", 34.136, 135.000],
  ["M7", 34.136, 156.600],
  ["M7", 34.136, 178.200],
  ["M7", 34.136, 199.800],
  ["M7", 34.136, 221.400],
  ["M7", 34.136, 243.000],
  ["M7", 34.136, 264.600],
  ["M7", 34.136, 286.200],
  ["M7", 34.136, 307.800],
  ["M7", 34.136, 329.400],
  ["M7", 44.936, 5.400],
  ["M7", 44.936, 27.000],
  ["M7", 44.936, 48.600],
  ["M7", 44.936, 70.200],
  ["M7", 44.936, 91.800],
  ["M7", 44.936, 113.400],
  ["M7", 44.936, 135.000],
  ["M7", 44.936, 156.600],
  ["M7", 44.936, 178.200],
  ["M7", 44.936, 199.800],
  ["M7", 44.936, 221.400],
  ["M7", 44.936, 243.000],
  ["M7", 44.936, 264.600],
  ["M7", 44.936, 286.200],
  ["M7", 44.936, 307.800],
  ["M7", 44.936, 329.400],
  ["M7", 55.736, 5.400],
  ["M7", 55.736, 27.000],
  ["M7", 55.736, 48.600],
  ["M7", 55.736, 70.200],
  ["M7", 55.736, 91.800],
  ["M7", 55.736, 113.400],
  ["M7", 55.736, 135.000],
  ["M7", 55.736, 156.600],
  ["M7", 55.736, 178.200],
  ["M7", 55.736, 199.800],
  ["M7", 55.736, 221.400],
  ["M7", 55.736, 243.000],
  ["M7", 55.736, 264.600],
  ["M7", 55.736, 286.200],
  ["M7", 55.736, 307.800],
  ["M7", 55.736, 329.400],
  ["M7", 66.536, 5.400],
  ["M7", 66.536, 27.000],
  ["M7", 66.536, 48.600],
  ["M7", 66.536, 70.200],
  ["M7", 66.536, 91.800],
  ["M7", 66.536, 113.400],
  ["M7", 66.536, 135.000],
  ["M7", 66.536, 156.600],
  ["M7", 66.536, 178.200],
  ["M7", 66.536, 199.800],
  ["M7", 66.536, 221.400],
  ["M7", 66.536, 243.000],
  ["M7", 66.536, 264.600],
  ["M7", 66.536, 286.200],
  ["M7", 66.536, 307.800],
  ["M7", 66.536, 329.400],
  ["M7", 77.336, 5.400],
  ["M7", 77.336, 27.000],
  ["M7", 77.336, 48.600],
  ["M7", 77.336, 70.200],
  ["M7", 77.336, 91.800],
  ["M7", 77.336, 113.400],
  ["M7", 77.336, 135.000],
  ["M7", 77.336, 156.600],
  ["M7", 77.336, 178.200],
  ["M7", 77.336, 199.800],
  ["M7", 77.336, 221.400],
  ["M7", 77.336, 243.000],
  ["M7", 77.336, 264.600],
  ["M7", 77.336, 286.200],
  ["M7", 77.336, 307.800],
  ["M7", 77.336, 329.400],
  ["M7", 88.136, 5.400],
  ["M7", 88.136, 27.000],
  ["M7", 88.136, 48.600],
  ["M7", 88.136, 70.200],
  ["M7", 88.136, 91.800],
  ["M7", 88.136, 113.400],
  ["M7", 88.136, 135.000],
  ["M7", 88.136, 156.600],
  ["M7", 88.136, 178.200],
  ["M7", 88.136, 199.800],
  ["M7", 88.136, 221.400],
  ["M7", 88.136, 243.000],
  ["M7", 88.136, 264.600],
  ["M7", 88.136, 286.200],
  ["M7", 88.136, 307.800],
  ["M7", 88.136, 329.400],
  ["M7", 98.936, 5.400],
  ["M7", 98.936, 27.000],
  ["M7", 98.936, 48.600],
  ["M7", 98.936, 70.200],
  ["M7", 98.936, 91.800],
  ["M7", 98.936, 113.400],
  ["M7", 98.936, 135.000],
  ["M7", 98.936, 156.600],
  ["M7", 98.936, 178.200],
  ["M7", 98.936, 199.800],
  ["M7", 98.936, 221.400],
  ["M7", 98.936, 243.000],
  ["M7", 98.936, 264.600],
  ["M7", 98.936, 286.200],
  ["M7", 98.936, 307.800],
  ["M7", 98.936, 329.400],
  ["M7", 109.736, 5.400],
  ["M7", 109.736, 27.000],
  ["M7", 109.736, 48.600],
  ["M7", 109.736, 70.200],
  ["M7", 109.736, 91.800],
  ["M7", 109.736, 113.400],
  ["M7", 109.736, 135.000],
  ["M7", 109.736, 156.600],
  ["M7", 109.736, 178.200],
  ["M7", 109.736, 199.800],
  ["M7", 109.736, 221.400],
  ["M7", 109.736, 243.000],
  ["M7", 109.736, 264.600],
  ["M7", 109.736, 286.200],
  ["M7", 109.736, 307.800],
  ["M7", 109.736, 329.400],
  ["M7", 120.536, 5.400],
  ["M7", 120.536, 27.000],
  ["M7", 120.536, 48.600],
  ["M7", 120.536, 70.200],
  ["M7", 120.536, 91.800],
  ["M7", 120.536, 113.400],
  ["M7", 120.536, 135.000],
  ["M7", 120.536, 156.600],
  ["M7", 120.536, 178.200],
  ["M7", 120.536, 199.800],
  ["M7", 120.536, 221.400],
  ["M7", 120.536, 243.000],
  ["M7", 120.536, 264.600],
  ["M7", 120.536, 286.200],
  ["M7", 120.536, 307.800],
  ["M7", 120.536, 329.400],
  ["M7", 131.336, 5.400],
  ["M7", 131.336, 27.000],
  ["M7", 131.336, 48.600],
  ["M7", 131.336, 70.200],
  ["M7", 131.336, 91.800],
  ["M7", 131.336, 113.400],
  ["M7", 131.336, 135.000],
  ["M7", 131.336, 156.600],
  ["M7", 131.336, 178.200],
  ["M7", 131.336, 199.800],
  ["M7", 131.336, 221.400],
  ["M7", 131.336, 243.000],
  ["M7", 131.336, 264.600],
  ["M7", 131.336, 286.200],
  ["M7", 131.336, 307.800],
  ["M7", 131.336, 329.400],
  ["M7", 142.136, 5.400],
  ["M7", 142.136, 27.000],
  ["M7", 142.136, 48.600],
  ["M7", 142.136, 70.200],
  ["M7", 142.136, 91.800],
  ["M7", 142.136, 113.400],
  ["M7", 142.136, 135.000],
  ["M7", 142.136, 156.600],
  ["M7", 142.136, 178.200],
  ["M7", 142.136, 199.800],
  ["M7", 142.136, 221.400],
  ["M7", 142.136, 243.000],
  ["M7", 142.136, 264.600],
  ["M7", 142.136, 286.200],
  ["M7", 142.136, 307.800],
  ["M7", 142.136, 329.400],
  ["M7", 152.936, 5.400],
  ["M7", 152.936, 27.000],
  ["M7", 152.936, 48.600],
  ["M7", 152.936, 70.200],
  ["M7", 152.936, 91.800],
  ["M7", 152.936, 113.400],
  ["M7", 152.936, 135.000],
  ["M7", 152.936, 156.600],
  ["M7", 152.936, 178.200],
  ["M7", 152.936, 199.800],
  ["M7", 152.936, 221.400],
  ["M7", 152.936, 243.000],
  ["M7", 152.936, 264.600],
  ["M7", 152.936, 286.200],
  ["M7", 152.936, 307.800],
  ["M7", 152.936, 329.400],
  ["M7", 163.736, 5.400],
  ["M7", 163.736, 27.000],
  ["M7", 163.736, 48.600],
  ["M7", 163.736, 70.200],
  ["M7", 163.736, 91.800],
  ["M7", 163.736, 113.400],
  ["M7", 163.736, 135.000],
  ["M7", 163.736, 156.600],
  ["M7", 163.736, 178.200],
  ["M7", 163.736, 199.800],
  ["M7", 163.736, 221.400],
  ["M7", 163.736, 243.000],
  ["M7", 163.736, 264.600],
  ["M7", 163.736, 286.200],
  ["M7", 163.736, 307.800],
  ["M7", 163.736, 329.400],
  ["M7", 174.536, 5.400],
  ["M7", 174.536, 27.000],
  ["M7", 174.536, 48.600],
  ["M7", 174.536, 70.200],
  ["M7", 174.536, 91.800],
  ["M7", 174.536, 113.400],
  ["M7", 174.536, 135.000],
  ["M7", 174.536, 156.600],
  ["M7", 174.536, 178.200],
  ["M7", 174.536, 199.800],
  ["M7", 174.536, 221.400],
  ["M7", 174.536, 243.000],
  ["M7", 174.536, 264.600],
  ["M7", 174.536, 286.200],
  ["M7", 174.536, 307.800],
  ["M7", 174.536, 329.400],
  ["M7", 185.336, 5.400],
  ["M7", 185.336, 27.000],
  ["M7", 185.336, 48.600],
  ["M7", 185.336, 70.200],
  ["M7", 185.336, 91.800],
  ["M7", 185.336, 113.400],
  ["M7", 185.336, 135.000],
  ["M7", 185.336, 156.600],
  ["M7", 185.336, 178.200],
  ["M7", 185.336, 199.800],
  ["M7", 185.336, 221.400],
  ["M7", 185.336, 243.000],
  ["M7", 185.336, 264.600],
  ["M7", 185.336, 286.200],
  ["M7", 185.336, 307.800],
  ["M7", 185.336, 329.400],
  ["M7", 188.072, 5.400],
  ["M7", 188.072, 27.000],
  ["M7", 188.072, 48.600],
  ["M7", 188.072, 70.200],
  ["M7", 188.072, 91.800],
  ["M7", 188.072, 113.400],
  ["M7", 188.072, 135.000],
  ["M7", 188.072, 156.600],
  ["M7", 188.072, 178.200],
  ["M7", 188.072, 199.800],
  ["M7", 188.072, 221.400],
  ["M7", 188.072, 243.000],
  ["M7", 188.072, 264.600],
  ["M7", 188.072, 286.200],
  ["M7", 188.072, 307.800],
  ["M7", 188.072, 329.400],
  ["M7", 190.772, 5.400],
  ["M7", 190.772, 27.000],
  ["M7", 190.772, 48.600],
  ["M7", 190.772, 70.200],
  ["M7", 190.772, 91.800],
  ["M7", 190.772, 113.400],
  ["M7", 190.772, 135.000],
  ["M7", 190.772, 156.600],
  ["M7", 190.772, 178.200],
  ["M7", 190.772, 199.800],
  ["M7", 190.772, 221.400],
  ["M7", 190.772, 243.000],
  ["M7", 190.772, 264.600],
  ["M7", 190.772, 286.200],
  ["M7", 190.772, 307.800],
  ["M7", 190.772, 329.400],
]
sources.VSS = [
  ["M7", 1.000, 5.400],
  ["M7", 1.000, 27.000],
  ["M7", 1.000, 48.600],
  ["M7", 1.000, 70.200],
  ["M7", 1.000, 91.800],
  ["M7", 1.000, 113.400],
  ["M7", 1.000, 135.000],
  ["M7", 1.000, 156.600],
  ["M7", 1.000, 178.200],
  ["M7", 1.000, 199.800],
  ["M7", 1.000, 221.400],
  ["M7", 1.000, 243.000],
  ["M7", 1.000, 264.600],
  ["M7", 1.000, 286.200],
  ["M7", 1.000, 307.800],
  ["M7", 1.000, 329.400],
  ["M7", 11.800, 5.400],
  ["M7", 11.800, 27.000],
  ["M7", 11.800, 48.600],
  ["M7", 11.800, 70.200],
  ["M7", 11.800, 91.800],
  ["M7", 11.800, 113.400],
  ["M7", 11.800, 135.000],
  ["M7", 11.800, 156.600],
  ["M7", 11.800, 178.200],
  ["M7", 11.800, 199.800],
  ["M7", 11.800, 221.400],
  ["M7", 11.800, 243.000],
  ["M7", 11.800, 264.600],
  ["M7", 11.800, 286.200],
  ["M7", 11.800, 307.800],
  ["M7", 11.800, 329.400],
  ["M7", 22.600, 5.400],
  ["M7", 22.600, 27.000],
  ["M7", 22.600, 48.600],
  ["M7", 22.600, 70.200],
  ["M7", 22.600, 91.800],
  ["M7", 22.600, 113.400],
  ["M7", 22.600, 135.000],
  ["M7", 22.600, 156.600],
  ["M7", 22.600, 178.200],
  ["M7", 22.600, 199.800],
  ["M7", 22.600, 221.400],
  ["M7", 22.600, 243.000],
  ["M7", 22.600, 264.600],
  ["M7", 22.600, 286.200],
  ["M7", 22.600, 307.800],
  ["M7", 22.600, 329.400],
  ["M7", 33.400, 5.400],
  ["M7", 33.400, 27.000],
  ["M7", 33.400, 48.600],
  ["M7", 33.400, 70.200],
  ["M7", 33.400, 91.800],
  ["M7", 33.400, 113.400],
  ["M7", 33.400, 135.000],
  ["M7", 33.400, 156.600],
  ["M7", 33.400, 178.200],
  ["M7", 33.400, 199.800],
  ["M7", 33.400, 221.400],
  ["M7", 33.400, 243.000],
  ["M7", 33.400, 264.600],
  ["M7", 33.400, 286.200],
  ["M7", 33.400, 307.800],
  ["M7", 33.400, 329.400],
  ["M7", 44.200, 5.400],
  ["M7", 44.200, 27.000],
  ["M7", 44.200, 48.600],
  ["M7", 44.200, 70.200],
  ["M7", 44.200, 91.800],
  ["M7", 44.200, 113.400],
  ["M7", 44.200, 135.000],
  ["M7", 44.200, 156.600],
  ["M7", 44.200, 178.200],
  ["M7", 44.200, 199.800],
  ["M7", 44.200, 221.400],
  ["M7", 44.200, 243.000],
  ["M7", 44.200, 264.600],
  ["M7", 44.200, 286.200],
  ["M7", 44.200, 307.800],
  ["M7", 44.200, 329.400],
  ["M7", 55.000, 5.400],
  ["M7", 55.000, 27.000],
  ["M7", 55.000, 48.600],
  ["M7", 55.000, 70.200],
  ["M7", 55.000, 91.800],
  ["M7", 55.000, 113.400],
  ["M7", 55.000, 135.000],
  ["M7", 55.000, 156.600],
  ["M7", 55.000, 178.200],
  ["M7", 55.000, 199.800],
  ["M7", 55.000, 221.400],
  ["M7", 55.000, 243.000],
  ["M7", 55.000, 264.600],
  ["M7", 55.000, 286.200],
  ["M7", 55.000, 307.800],
  ["M7", 55.000, 329.400],
  ["M7", 65.800, 5.400],
  ["M7", 65.800, 27.000],
  ["M7", 65.800, 48.600],
  ["M7", 65.800, 70.200],
  ["M7", 65.800, 91.800],
  ["M7", 65.800, 113.400],
  ["M7", 65.800, 135.000],
  ["M7", 65.800, 156.600],
  ["M7", 65.800, 178.200],
  ["M7", 65.800, 199.800],
  ["M7", 65.800, 221.400],
  ["M7", 65.800, 243.000],
  ["M7", 65.800, 264.600],
  ["M7", 65.800, 286.200],
  ["M7", 65.800, 307.800],
  ["M7", 65.800, 329.400],
  ["M7", 76.600, 5.400],
  ["M7", 76.600, 27.000],
  ["M7", 76.600, 48.600],
  ["M7", 76.600, 70.200],
  ["M7", 76.600, 91.800],
  ["M7", 76.600, 113.400],
  ["M7", 76.600, 135.000],
  ["M7", 76.600, 156.600],
  ["M7", 76.600, 178.200],
  ["M7", 76.600, 199.800],
  ["M7", 76.600, 221.400],
  ["M7", 76.600, 243.000],
  ["M7", 76.600, 264.600],
  ["M7", 76.600, 286.200],
  ["M7", 76.600, 307.800],
  ["M7", 76.600, 329.400],
  ["M7", 87.400, 5.400],
  ["M7", 87.400, 27.000],
  ["M7", 87.400, 48.600],
  ["M7", 87.400, 70.200],
  ["M7", 87.400, 91.800],
  ["M7", 87.400, 113.400],
  ["M7", 87.400, 135.000],
  ["M7", 87.400, 156.600],
  ["M7", 87.400, 178.200],
  ["M7", 87.400, 199.800],
  ["M7", 87.400, 221.400],
  ["M7", 87.400, 243.000],
  ["M7", 87.400, 264.600],
  ["M7", 87.400, 286.200],
  ["M7", 87.400, 307.800],
  ["M7", 87.400, 329.400],
  ["M7", 98.200, 5.400],
  ["M7", 98.200, 27.000],
  ["M7", 98.200, 48.600],
  ["M7", 98.200, 70.200],
  ["M7", 98.200, 91.800],
  ["M7", 98.200, 113.400],
  ["M7", 98.200, 135.000],
  ["M7", 98.200, 156.600],
  ["M7", 98.200, 178.200],
  ["M7", 98.200, 199.800],
  ["M7", 98.200, 221.400],
  ["M7", 98.200, 243.000],
  ["M7", 98.200, 264.600],
  ["M7", 98.200, 286.200],
  ["M7", 98.200, 307.800],
  ["M7", 98.200, 329.400],
  ["M7", 109.000, 5.400],
  ["M7", 109.000, 27.000],
  ["M7", 109.000, 48.600],
  ["M7", 109.000, 70.200],
  ["M7", 109.000, 91.800],
  ["M7", 109.000, 113.400],
  ["M7", 109.000, 135.000],
  ["M7", 109.000, 156.600],
  ["M7", 109.000, 178.200],
  ["M7", 109.000, 199.800],
  ["M7", 109.000, 221.400],
  ["M7", 109.000, 243.000],
  ["M7", 109.000, 264.600],
  ["M7", 109.000, 286.200],
  ["M7", 109.000, 307.800],
  ["M7", 109.000, 329.400],
  ["M7", 119.800, 5.400],
  ["M7", 119.800, 27.000],
  ["M7", 119.800, 48.600],
  ["M7", 119.800, 70.200],
  ["M7", 119.800, 91.800],
  ["M7", 119.800, 113.400],
  ["M7", 119.800, 135.000],
  ["M7", 119.800, 156.600],
  ["M7", 119.800, 178.200],
  ["M7", 119.800, 199.800],
  ["M7", 119.800, 221.400],
  ["M7", 119.800, 243.000],
  ["M7", 119.800, 264.600],
  ["M7", 119.800, 286.200],
  ["M7", 119.800, 307.800],
  ["M7", 119.800, 329.400],
  ["M7", 130.600, 5.400],
  ["M7", 130.600, 27.000],
  ["M7", 130.600, 48.600],
  ["M7", 130.600, 70.200],
  ["M7", 130.600, 91.800],
  ["M7", 130.600, 113.400],
  ["M7", 130.600, 135.000],
  ["M7", 130.600, 156.600],
  ["M7", 130.600, 178.200],
  ["M7", 130.600, 199.800],
  ["M7", 130.600, 221.400],
  ["M7", 130.600, 243.000],
  ["M7", 130.600, 264.600],
  ["M7", 130.600, 286.200],
  ["M7", 130.600, 307.800],
  ["M7", 130.600, 329.400],
  ["M7", 141.400, 5.400],
  ["M7", 141.400, 27.000],
  ["M7", 141.400, 48.600],
  ["M7", 141.400, 70.200],
  ["M7", 141.400, 91.800],
  ["M7", 141.400, 113.400],
  ["M7", 141.400, 135.000],
  ["M7", 141.400, 156.600],
  ["M7", 141.400, 178.200],
  ["M7", 141.400, 199.800],
  ["M7", 141.400, 221.400],
  ["M7", 141.400, 243.000],
  ["M7", 141.400, 264.600],
  ["M7", 141.400, 286.200],
  ["M7", 141.400, 307.800],
  ["M7", 141.400, 329.400],
  ["M7", 152.200, 5.400],
  ["M7", 152.200, 27.000],
  ["M7", 152.200, 48.600],
  ["M7", 152.200, 70.200],
  ["M7", 152.200, 91.800],
  ["M7", 152.200, 113.400],
  ["M7", 152.200, 135.000],
  ["M7", 152.200, 156.600],
  ["M7", 152.200, 178.200],
  ["M7", 152.200, 199.800],
  ["M7", 152.200, 221.400],
  ["M7", 152.200, 243.000],
  ["M7", 152.200, 264.600],
  ["M7", 152.200, 286.200],
  ["M7", 152.200, 307.800],
  ["M7", 152.200, 329.400],
  ["M7", 163.000, 5.400],
  ["M7", 163.000, 27.000],
  ["M7", 163.000, 48.600],
  ["M7", 163.000, 70.200],
  ["M7", 163.000, 91.800],
  ["M7", 163.000, 113.400],
  ["M7", 163.000, 135.000],
  ["M7", 163.000, 156.600],
  ["M7", 163.000, 178.200],
  ["M7", 163.000, 199.800],
  ["M7", 163.000, 221.400],
  ["M7", 163.000, 243.000],
  ["M7", 163.000, 264.600],
  ["M7", 163.000, 286.200],
  ["M7", 163.000, 307.800],
  ["M7", 163.000, 329.400],
  ["M7", 173.800, 5.400],
  ["M7", 173.800, 27.000],
  ["M7", 173.800, 48.600],
  ["M7", 173.800, 70.200],
  ["M7", 173.800, 91.800],
  ["M7", 173.800, 113.400],
  ["M7", 173.800, 135.000],
  ["M7", 173.800, 156.600],
  ["M7", 173.800, 178.200],
  ["M7", 173.800, 199.800],
  ["M7", 173.800, 221.400],
  ["M7", 173.800, 243.000],
  ["M7", 173.800, 264.600],
  ["M7", 173.800, 286.200],
  ["M7", 173.800, 307.800],
  ["M7", 173.800, 329.400],
  ["M7", 184.600, 5.400],
  ["M7", 184.600, 27.000],
  ["M7", 184.600, 48.600],
  ["M7", 184.600, 70.200],
  ["M7", 184.600, 91.800],
  ["M7", 184.600, 113.400],
  ["M7", 184.600, 135.000],
  ["M7", 184.600, 156.600],
  ["M7", 184.600, 178.200],
  ["M7", 184.600, 199.800],
  ["M7", 184.600, 221.400],
  ["M7", 184.600, 243.000],
  ["M7", 184.600, 264.600],
  ["M7", 184.600, 286.200],
  ["M7", 184.600, 307.800],
  ["M7", 184.600, 329.400],
  ["M7", 187.336, 5.400],
  ["M7", 187.336, 27.000],
  ["M7", 187.336, 48.600],
  ["M7", 187.336, 70.200],
  ["M7", 187.336, 91.800],
  ["M7", 187.336, 113.400],
  ["M7", 187.336, 135.000],
  ["M7", 187.336, 156.600],
  ["M7", 187.336, 178.200],
  ["M7", 187.336, 199.800],
  ["M7", 187.336, 221.400],
  ["M7", 187.336, 243.000],
  ["M7", 187.336, 264.600],
  ["M7", 187.336, 286.200],
  ["M7", 187.336, 307.800],
  ["M7", 187.336, 329.400],
  ["M7", 190.036, 5.400],
  ["M7", 190.036, 27.000],
  ["M7", 190.036, 48.600],
  ["M7", 190.036, 70.200],
  ["M7", 190.036, 91.800],
  ["M7", 190.036, 113.400],
  ["M7", 190.036, 135.000],
  ["M7", 190.036, 156.600],
  ["M7", 190.036, 178.200],
  ["M7", 190.036, 199.800],
  ["M7", 190.036, 221.400],
  ["M7", 190.036, 243.000],
  ["M7", 190.036, 264.600],
  ["M7", 190.036, 286.200],
  ["M7", 190.036, 307.800],
  ["M7", 190.036, 329.400],
]
