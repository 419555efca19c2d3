# Written by flow/feed_points.tcl from the top's power grid (make feed-points), chip M8 straps every 21.6 um from y = 0 um.
[power]
sources.VDD = [
  ["M7", 1.736, 21.600],
  ["M7", 1.736, 43.200],
  ["M7", 1.736, 64.800],
  ["M7", 1.736, 86.400],
  ["M7", 1.736, 108.000],
  ["M7", 1.736, 129.600],
  ["M7", 1.736, 151.200],
  ["M7", 1.736, 172.800],
  ["M7", 1.736, 194.400],
  ["M7", 1.736, 216.000],
  ["M7", 1.736, 237.600],
  ["M7", 1.736, 259.200],
  ["M7", 1.736, 280.800],
  ["M7", 1.736, 302.400],
  ["M7", 1.736, 324.000],
  ["M7", 12.536, 21.600],
  ["M7", 12.536, 43.200],
  ["M7", 12.536, 64.800],
  ["M7", 12.536, 86.400],
  ["M7", 12.536, 108.000],
  ["M7", 12.536, 129.600],
  ["M7", 12.536, 151.200],
  ["M7", 12.536, 172.800],
  ["M7", 12.536, 194.400],
  ["M7", 12.536, 216.000],
  ["M7", 12.536, 237.600],
  ["M7", 12.536, 259.200],
  ["M7", 12.536, 280.800],
  ["M7", 12.536, 302.400],
  ["M7", 12.536, 324.000],
  ["M7", 23.336, 21.600],
  ["M7", 23.336, 43.200],
  ["M7", 23.336, 64.800],
  ["M7", 23.336, 86.400],
  ["M7", 23.336, 108.000],
  ["M7", 23.336, 129.600],
  ["M7", 23.336, 151.200],
  ["M7", 23.336, 172.800],
  ["M7", 23.336, 194.400],
  ["M7", 23.336, 216.000],
  ["M7", 23.336, 237.600],
  ["M7", 23.336, 259.200],
  ["M7", 23.336, 280.800],
  ["M7", 23.336, 302.400],
  ["M7", 23.336, 324.000],
  ["M7", 34.136, 21.600],
  ["M7", 34.136, 43.200],
  ["M7", 34.136, 64.800],
  ["M7", 34.136, 86.400],
  ["M7", 34.136, 108.000],
  ["M7", 34.136, 129.600],
  ["M7", 34.136, 151.200],
  ["M7", 34.136, 172.800],
  ["M7", 34.136, 194.400],
  ["M7", 34.136, 216.000],
  ["M7", 34.136, 237.600],
  ["M7", 34.136, 259.200],
  ["M7", 34.136, 280.800],
  ["M7", 34.136, 302.400],
  ["M7", 34.136, 324.000],
  ["M7", 44.936, 21.600],
  ["M7", 44.936, 43.200],
  ["M7", 44.936, 64.800],
  ["M7", 44.936, 86.400],
  ["M7", 44.936, 108.000],
  ["M7", 44.936, 129.600],
  ["M7", 44.936, 151.200],
  ["M7", 44.936, 172.800],
  ["M7", 44.936, 194.400],
  ["M7", 44.936, 216.000],
  ["M7", 44.936, 237.600],
  ["M7", 44.936, 259.200],
  ["M7", 44.936, 280.800],
  ["M7", 44.936, 302.400],
  ["M7", 44.936, 324.000],
  ["M7", 55.736, 21.600],
  ["M7", 55.736, 43.200],
  ["M7", 55.736, 64.800],
  ["M7", 55.736, 86.400],
  ["M7", 55.736, 108.000],
  ["M7", 55.736, 129.600],
  ["M7", 55.736, 151.200],
  ["M7", 55.736, 172.800],
  ["M7", 55.736, 194.400],
  ["M7", 55.736, 216.000],
  ["M7", 55.736, 237.600],
  ["M7", 55.736, 259.200],
  ["M7", 55.736, 280.800],
  ["M7", 55.736, 302.400],
  ["M7", 55.736, 324.000],
  ["M7", 66.536, 21.600],
  ["M7", 66.536, 43.200],
  ["M7", 66.536, 64.800],
  ["M7", 66.536, 86.400],
  ["M7", 66.536, 108.000],
  ["M7", 66.536, 129.600],
  ["M7", 66.536, 151.200],
  ["M7", 66.536, 172.800],
  ["M7", 66.536, 194.400],
  ["M7", 66.536, 216.000],
  ["M7", 66.536, 237.600],
  ["M7", 66.536, 259.200],
  ["M7", 66.536, 280.800],
  ["M7", 66.536, 302.400],
  ["M7", 66.536, 324.000],
  ["M7", 77.336, 21.600],
  ["M7", 77.336, 43.200],
  ["M7", 77.336, 64.800],
  ["M7", 77.336, 86.400],
  ["M7", 77.336, 108.000],
  ["M7", 77.336, 129.600],
  ["M7", 77.336, 151.200],
  ["M7", 77.336, 172.800],
  ["M7", 77.336, 194.400],
  ["M7", 77.336, 216.000],
  ["M7", 77.336, 237.600],
  ["M7", 77.336, 259.200],
  ["M7", 77.336, 280.800],
  ["M7", 77.336, 302.400],
  ["M7", 77.336, 324.000],
  ["M7", 88.136, 21.600],
  ["M7", 88.136, 43.200],
  ["M7", 88.136, 64.800],
  ["M7", 88.136, 86.400],
  ["M7", 88.136, 108.000],
  ["M7", 88.136, 129.600],
  ["M7", 88.136, 151.200],
  ["M7", 88.136, 172.800],
  ["M7", 88.136, 194.400],
  ["M7", 88.136, 216.000],
  ["M7", 88.136, 237.600],
  ["M7", 88.136, 259.200],
  ["M7", 88.136, 280.800],
  ["M7", 88.136, 302.400],
  ["M7", 88.136, 324.000],
  ["M7", 98.936, 21.600],
  ["M7", 98.936, 43.200],
  ["M7", 98.936, 64.800],
  ["M7", 98.936, 86.400],
  ["M7", 98.936, 108.000],
  ["M7", 98.936, 129.600],
  ["M7", 98.936, 151.200],
  ["M7", 98.936, 172.800],
  ["M7", 98.936, 194.400],
  ["M7", 98.936, 216.000],
  ["M7", 98.936, 237.600],
  ["M7", 98.936, 259.200],
  ["M7", 98.936, 280.800],
  ["M7", 98.936, 302.400],
  ["M7", 98.936, 324.000],
  ["M7", 109.736, 21.600],
  ["M7", 109.736, 43.200],
  ["M7", 109.736, 64.800],
  ["M7", 109.736, 86.400],
  ["M7", 109.736, 108.000],
  ["M7", 109.736, 129.600],
  ["M7", 109.736, 151.200],
  ["M7", 109.736, 172.800],
  ["M7", 109.736, 194.400],
  ["M7", 109.736, 216.000],
  ["M7", 109.736, 237.600],
  ["M7", 109.736, 259.200],
  ["M7", 109.736, 280.800],
  ["M7", 109.736, 302.400],
  ["M7", 109.736, 324.000],
  ["M7", 120.536, 21.600],
  ["M7", 120.536, 43.200],
  ["M7", 120.536, 64.800],
  ["M7", 120.536, 86.400],
  ["M7", 120.536, 108.000],
  ["M7", 120.536, 129.600],
  ["M7", 120.536, 151.200],
  ["M7", 120.536, 172.800],
  ["M7", 120.536, 194.400],
  ["M7", 120.536, 216.000],
  ["M7", 120.536, 237.600],
  ["M7", 120.536, 259.200],
  ["M7", 120.536, 280.800],
  ["M7", 120.536, 302.400],
  ["M7", 120.536, 324.000],
  ["M7", 131.336, 21.600],
  ["M7", 131.336, 43.200],
  ["M7", 131.336, 64.800],
  ["M7", 131.336, 86.400],
  ["M7", 131.336, 108.000],
  ["M7", 131.336, 129.600],
  ["M7", 131.336, 151.200],
  ["M7", 131.336, 172.800],
  ["M7", 131.336, 194.400],
  ["M7", 131.336, 216.000],
  ["M7", 131.336, 237.600],
  ["M7", 131.336, 259.200],
  ["M7", 131.336, 280.800],
  ["M7", 131.336, 302.400],
  ["M7", 131.336, 324.000],
  ["M7", 142.136, 21.600],
  ["M7", 142.136, 43.200],
  ["M7", 142.136, 64.800],
  ["M7", 142.136, 86.400],
  ["M7", 142.136, 108.000],
  ["M7", 142.136, 129.600],
  ["M7", 142.136, 151.200],
  ["M7", 142.136, 172.800],
  ["M7", 142.136, 194.400],
  ["M7", 142.136, 216.000],
  ["M7", 142.136, 237.600],
  ["M7", 142.136, 259.200],
  ["M7", 142.136, 280.800],
  ["M7", 142.136, 302.400],
  ["M7", 142.136, 324.000],
  ["M7", 152.936, 21.600],
  ["M7", 152.936, 43.200],
  ["M7", 152.936, 64.800],
  ["M7", 152.936, 86.400],
  ["M7", 152.936, 108.000],
  ["M7", 152.936, 129.600],
  ["M7", 152.936, 151.200],
  ["M7", 152.936, 172.800],
  ["M7", 152.936, 194.400],
  ["M7", 152.936, 216.000],
  ["M7", 152.936, 237.600],
  ["M7", 152.936, 259.200],
  ["M7", 152.936, 280.800],
  ["M7", 152.936, 302.400],
  ["M7", 152.936, 324.000],
  ["M7", 163.736, 21.600],
  ["M7", 163.736, 43.200],
  ["M7", 163.736, 64.800],
  ["M7", 163.736, 86.400],
  ["M7", 163.736, 108.000],
  ["M7", 163.736, 129.600],
  ["M7", 163.736, 151.200],
  ["M7", 163.736, 172.800],
  ["M7", 163.736, 194.400],
  ["M7", 163.736, 216.000],
  ["M7", 163.736, 237.600],
  ["M7", 163.736, 259.200],
  ["M7", 163.736, 280.800],
  ["M7", 163.736, 302.400],
  ["M7", 163.736, 324.000],
  ["M7", 174.536, 21.600],
  ["M7", 174.536, 43.200],
  ["M7", 174.536, 64.800],
  ["M7", 174.536, 86.400],
  ["M7", 174.536, 108.000],
  ["M7", 174.536, 129.600],
  ["M7", 174.536, 151.200],
  ["M7", 174.536, 172.800],
  ["M7", 174.536, 194.400],
  ["M7", 174.536, 216.000],
  ["M7", 174.536, 237.600],
  ["M7", 174.536, 259.200],
  ["M7", 174.536, 280.800],
  ["M7", 174.536, 302.400],
  ["M7", 174.536, 324.000],
  ["M7", 185.336, 21.600],
  ["M7", 185.336, 43.200],
  ["M7", 185.336, 64.800],
  ["M7", 185.336, 86.400],
  ["M7", 185.336, 108.000],
  ["M7", 185.336, 129.600],
  ["M7", 185.336, 151.200],
  ["M7", 185.336, 172.800],
  ["M7", 185.336, 194.400],
  ["M7", 185.336, 216.000],
  ["M7", 185.336, 237.600],
  ["M7", 185.336, 259.200],
  ["M7", 185.336, 280.800],
  ["M7", 185.336, 302.400],
  ["M7", 185.336, 324.000],
  ["M7", 188.072, 21.600],
  ["M7", 188.072, 43.200],
  ["M7", 188.072, 64.800],
  ["M7", 188.072, 86.400],
  ["M7", 188.072, 108.000],
  ["M7", 188.072, 129.600],
  ["M7", 188.072, 151.200],
  ["M7", 188.072, 172.800],
  ["M7", 188.072, 194.400],
  ["M7", 188.072, 216.000],
  ["M7", 188.072, 237.600],
  ["M7", 188.072, 259.200],
  ["M7", 188.072, 280.800],
  ["M7", 188.072, 302.400],
  ["M7", 188.072, 324.000],
  ["M7", 190.772, 21.600],
  ["M7", 190.772, 43.200],
  ["M7", 190.772, 64.800],
  ["M7", 190.772, 86.400],
  ["M7", 190.772, 108.000],
  ["M7", 190.772, 129.600],
  ["M7", 190.772, 151.200],
  ["M7", 190.772, 172.800],
  ["M7", 190.772, 194.400],
  ["M7", 190.772, 216.000],
  ["M7", 190.772, 237.600],
  ["M7", 190.772, 259.200],
  ["M7", 190.772, 280.800],
  ["M7", 190.772, 302.400],
  ["M7", 190.772, 324.000],
]
sources.VSS = [
  ["M7", 1.000, 21.600],
  ["M7", 1.000, 43.200],
  ["M7", 1.000, 64.800],
  ["M7", 1.000, 86.400],
  ["M7", 1.000, 108.000],
  ["M7", 1.000, 129.600],
  ["M7", 1.000, 151.200],
  ["M7", 1.000, 172.800],
  ["M7", 1.000, 194.400],
  ["M7", 1.000, 216.000],
  ["M7", 1.000, 237.600],
  ["M7", 1.000, 259.200],
  ["M7", 1.000, 280.800],
  ["M7", 1.000, 302.400],
  ["M7", 1.000, 324.000],
  ["M7", 11.800, 21.600],
  ["M7", 11.800, 43.200],
  ["M7", 11.800, 64.800],
  ["M7", 11.800, 86.400],
  ["M7", 11.800, 108.000],
  ["M7", 11.800, 129.600],
  ["M7", 11.800, 151.200],
  ["M7", 11.800, 172.800],
  ["M7", 11.800, 194.400],
  ["M7", 11.800, 216.000],
  ["M7", 11.800, 237.600],
  ["M7", 11.800, 259.200],
  ["M7", 11.800, 280.800],
  ["M7", 11.800, 302.400],
  ["M7", 11.800, 324.000],
  ["M7", 22.600, 21.600],
  ["M7", 22.600, 43.200],
  ["M7", 22.600, 64.800],
  ["M7", 22.600, 86.400],
  ["M7", 22.600, 108.000],
  ["M7", 22.600, 129.600],
  ["M7", 22.600, 151.200],
  ["M7", 22.600, 172.800],
  ["M7", 22.600, 194.400],
  ["M7", 22.600, 216.000],
  ["M7", 22.600, 237.600],
  ["M7", 22.600, 259.200],
  ["M7", 22.600, 280.800],
  ["M7", 22.600, 302.400],
  ["M7", 22.600, 324.000],
  ["M7", 33.400, 21.600],
  ["M7", 33.400, 43.200],
  ["M7", 33.400, 64.800],
  ["M7", 33.400, 86.400],
  ["M7", 33.400, 108.000],
  ["M7", 33.400, 129.600],
  ["M7", 33.400, 151.200],
  ["M7", 33.400, 172.800],
  ["M7", 33.400, 194.400],
  ["M7", 33.400, 216.000],
  ["M7", 33.400, 237.600],
  ["M7", 33.400, 259.200],
  ["M7", 33.400, 280.800],
  ["M7", 33.400, 302.400],
  ["M7", 33.400, 324.000],
  ["M7", 44.200, 21.600],
  ["M7", 44.200, 43.200],
  ["M7", 44.200, 64.800],
  ["M7", 44.200, 86.400],
  ["M7", 44.200, 108.000],
  ["M7", 44.200, 129.600],
  ["M7", 44.200, 151.200],
  ["M7", 44.200, 172.800],
  ["M7", 44.200, 194.400],
  ["M7", 44.200, 216.000],
  ["M7", 44.200, 237.600],
  ["M7", 44.200, 259.200],
  ["M7", 44.200, 280.800],
  ["M7", 44.200, 302.400],
  ["M7", 44.200, 324.000],
  ["M7", 55.000, 21.600],
  ["M7", 55.000, 43.200],
  ["M7", 55.000, 64.800],
  ["M7", 55.000, 86.400],
  ["M7", 55.000, 108.000],
  ["M7", 55.000, 129.600],
  ["M7", 55.000, 151.200],
  ["M7", 55.000, 172.800],
  ["M7", 55.000, 194.400],
  ["M7", 55.000, 216.000],
  ["M7", 55.000, 237.600],
  ["M7", 55.000, 259.200],
  ["M7", 55.000, 280.800],
  ["M7", 55.000, 302.400],
  ["M7", 55.000, 324.000],
  ["M7", 65.800, 21.600],
  ["M7", 65.800, 43.200],
  ["M7", 65.800, 64.800],
  ["M7", 65.800, 86.400],
  ["M7", 65.800, 108.000],
  ["M7", 65.800, 129.600],
  ["M7", 65.800, 151.200],
  ["M7", 65.800, 172.800],
  ["M7", 65.800, 194.400],
  ["M7", 65.800, 216.000],
  ["M7", 65.800, 237.600],
  ["M7", 65.800, 259.200],
  ["M7", 65.800, 280.800],
  ["M7", 65.800, 302.400],
  ["M7", 65.800, 324.000],
  ["M7", 76.600, 21.600],
  ["M7", 76.600, 43.200],
  ["M7", 76.600, 64.800],
  ["M7", 76.600, 86.400],
  ["M7", 76.600, 108.000],
  ["M7", 76.600, 129.600],
  ["M7", 76.600, 151.200],
  ["M7", 76.600, 172.800],
  ["M7", 76.600, 194.400],
  ["M7", 76.600, 216.000],
  ["M7", 76.600, 237.600],
  ["M7", 76.600, 259.200],
  ["M7", 76.600, 280.800],
  ["M7", 76.600, 302.400],
  ["M7", 76.600, 324.000],
  ["M7", 87.400, 21.600],
  ["M7", 87.400, 43.200],
  ["M7", 87.400, 64.800],
  ["M7", 87.400, 86.400],
  ["M7", 87.400, 108.000],
  ["M7", 87.400, 129.600],
  ["M7", 87.400, 151.200],
  ["M7", 87.400, 172.800],
  ["M7", 87.400, 194.400],
  ["M7", 87.400, 216.000],
  ["M7", 87.400, 237.600],
  ["M7", 87.400, 259.200],
  ["M7", 87.400, 280.800],
  ["M7", 87.400, 302.400],
  ["M7", 87.400, 324.000],
  ["M7", 98.200, 21.600],
  ["M7", 98.200, 43.200],
  ["M7", 98.200, 64.800],
  ["M7", 98.200, 86.400],
  ["M7", 98.200, 108.000],
  ["M7", 98.200, 129.600],
  ["M7", 98.200, 151.200],
  ["M7", 98.200, 172.800],
  ["M7", 98.200, 194.400],
  ["M7", 98.200, 216.000],
  ["M7", 98.200, 237.600],
  ["M7", 98.200, 259.200],
  ["M7", 98.200, 280.800],
  ["M7", 98.200, 302.400],
  ["M7", 98.200, 324.000],
  ["M7", 109.000, 21.600],
  ["M7", 109.000, 43.200],
  ["M7", 109.000, 64.800],
  ["M7", 109.000, 86.400],
  ["M7", 109.000, 108.000],
  ["M7", 109.000, 129.600],
  ["M7", 109.000, 151.200],
  ["M7", 109.000, 172.800],
  ["M7", 109.000, 194.400],
  ["M7", 109.000, 216.000],
  ["M7", 109.000, 237.600],
  ["M7", 109.000, 259.200],
  ["M7", 109.000, 280.800],
  ["M7", 109.000, 302.400],
  ["M7", 109.000, 324.000],
  ["M7", 119.800, 21.600],
  ["M7", 119.800, 43.200],
  ["M7", 119.800, 64.800],
  ["M7", 119.800, 86.400],
  ["M7", 119.800, 108.000],
  ["M7", 119.800, 129.600],
  ["M7", 119.800, 151.200],
  ["M7", 119.800, 172.800],
  ["M7", 119.800, 194.400],
  ["M7", 119.800, 216.000],
  ["M7", 119.800, 237.600],
  ["M7", 119.800, 259.200],
  ["M7", 119.800, 280.800],
  ["M7", 119.800, 302.400],
  ["M7", 119.800, 324.000],
  ["M7", 130.600, 21.600],
  ["M7", 130.600, 43.200],
  ["M7", 130.600, 64.800],
  ["M7", 130.600, 86.400],
  ["M7", 130.600, 108.000],
  ["M7", 130.600, 129.600],
  ["M7", 130.600, 151.200],
  ["M7", 130.600, 172.800],
  ["M7", 130.600, 194.400],
  ["M7", 130.600, 216.000],
  ["M7", 130.600, 237.600],
  ["M7", 130.600, 259.200],
  ["M7", 130.600, 280.800],
  ["M7", 130.600, 302.400],
  ["M7", 130.600, 324.000],
  ["M7", 141.400, 21.600],
  ["M7", 141.400, 43.200],
  ["M7", 141.400, 64.800],
  ["M7", 141.400, 86.400],
  ["M7", 141.400, 108.000],
  ["M7", 141.400, 129.600],
  ["M7", 141.400, 151.200],
  ["M7", 141.400, 172.800],
  ["M7", 141.400, 194.400],
  ["M7", 141.400, 216.000],
  ["M7", 141.400, 237.600],
  ["M7", 141.400, 259.200],
  ["M7", 141.400, 280.800],
  ["M7", 141.400, 302.400],
  ["M7", 141.400, 324.000],
  ["M7", 152.200, 21.600],
  ["M7", 152.200, 43.200],
  ["M7", 152.200, 64.800],
  ["M7", 152.200, 86.400],
  ["M7", 152.200, 108.000],
  ["M7", 152.200, 129.600],
  ["M7", 152.200, 151.200],
  ["M7", 152.200, 172.800],
  ["M7", 152.200, 194.400],
  ["M7", 152.200, 216.000],
  ["M7", 152.200, 237.600],
  ["M7", 152.200, 259.200],
  ["M7", 152.200, 280.800],
  ["M7", 152.200, 302.400],
  ["M7", 152.200, 324.000],
  ["M7", 163.000, 21.600],
  ["M7", 163.000, 43.200],
  ["M7", 163.000, 64.800],
  ["M7", 163.000, 86.400],
  ["M7", 163.000, 108.000],
  ["M7", 163.000, 129.600],
  ["M7", 163.000, 151.200],
  ["M7", 163.000, 172.800],
  ["M7", 163.000, 194.400],
  ["M7", 163.000, 216.000],
  ["M7", 163.000, 237.600],
  ["M7", 163.000, 259.200],
  ["M7", 163.000, 280.800],
  ["M7", 163.000, 302.400],
  ["M7", 163.000, 324.000],
  ["M7", 173.800, 21.600],
  ["M7", 173.800, 43.200],
  ["M7", 173.800, 64.800],
  ["M7", 173.800, 86.400],
  ["M7", 173.800, 108.000],
  ["M7", 173.800, 129.600],
  ["M7", 173.800, 151.200],
  ["M7", 173.800, 172.800],
  ["M7", 173.800, 194.400],
  ["M7", 173.800, 216.000],
  ["M7", 173.800, 237.600],
  ["M7", 173.800, 259.200],
  ["M7", 173.800, 280.800],
  ["M7", 173.800, 302.400],
  ["M7", 173.800, 324.000],
  ["M7", 184.600, 21.600],
  ["M7", 184.600, 43.200],
  ["M7", 184.600, 64.800],
  ["M7", 184.600, 86.400],
  ["M7", 184.600, 108.000],
  ["M7", 184.600, 129.600],
  ["M7", 184.600, 151.200],
  ["M7", 184.600, 172.800],
  ["M7", 184.600, 194.400],
  ["M7", 184.600, 216.000],
  ["M7", 184.600, 237.600],
  ["M7", 184.600, 259.200],
  ["M7", 184.600, 280.800],
  ["M7", 184.600, 302.400],
  ["M7", 184.600, 324.000],
  ["M7", 187.336, 21.600],
  ["M7", 187.336, 43.200],
  ["M7", 187.336, 64.800],
  ["M7", 187.336, 86.400],
  ["M7", 187.336, 108.000],
  ["M7", 187.336, 129.600],
  ["M7", 187.336, 151.200],
  ["M7", 187.336, 172.800],
  ["M7", 187.336, 194.400],
  ["M7", 187.336, 216.000],
  ["M7", 187.336, 237.600],
  ["M7", 187.336, 259.200],
  ["M7", 187.336, 280.800],
  ["M7", 187.336, 302.400],
  ["M7", 187.336, 324.000],
  ["M7", 190.036, 21.600],
  ["M7", 190.036, 43.200],
  ["M7", 190.036, 64.800],
  ["M7", 190.036, 86.400],
  ["M7", 190.036, 108.000],
  ["M7", 190.036, 129.600],
  ["M7", 190.036, 151.200],
  ["M7", 190.036, 172.800],
  ["M7", 190.036, 194.400],
  ["M7", 190.036, 216.000],
  ["M7", 190.036, 237.600],
  ["M7", 190.036, 259.200],
  ["M7", 190.036, 280.800],
  ["M7", 190.036, 302.400],
  ["M7", 190.036, 324.000],
]
