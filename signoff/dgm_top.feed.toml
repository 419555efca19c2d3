# Written by flow/feed_points.tcl from the top's power grid (make feed-points), chip M8 straps every 10.8 um.
[power]
sources.VDD = [
  ["M7", 1.736, 5.400],
  ["M7", 1.736, 16.200],
  ["M7", 1.736, 27.000],
  ["M7", 1.736, 37.800],
  ["M7", 1.736, 48.600],
  ["M7", 1.736, 59.400],
  ["M7", 1.736, 70.200],
  ["M7", 1.736, 81.000],
  ["M7", 1.736, 91.800],
  ["M7", 1.736, 102.600],
  ["M7", 1.736, 113.400],
  ["M7", 1.736, 124.200],
  ["M7", 1.736, 135.000],
  ["M7", 1.736, 145.800],
  ["M7", 1.736, 156.600],
  ["M7", 1.736, 167.400],
  ["M7", 1.736, 178.200],
  ["M7", 1.736, 189.000],
  ["M7", 1.736, 199.800],
  ["M7", 1.736, 210.600],
  ["M7", 1.736, 221.400],
  ["M7", 1.736, 232.200],
  ["M7", 1.736, 243.000],
  ["M7", 1.736, 253.800],
  ["M7", 1.736, 264.600],
  ["M7", 1.736, 275.400],
  ["M7", 1.736, 286.200],
  ["M7", 1.736, 297.000],
  ["M7", 1.736, 307.800],
  ["M7", 1.736, 318.600],
  ["M7", 1.736, 329.400],
  ["M7", 1.736, 340.200],
  ["M7", 12.536, 5.400],
  ["M7", 12.536, 16.200],
  ["M7", 12.536, 27.000],
  ["M7", 12.536, 37.800],
  ["M7", 12.536, 48.600],
  ["M7", 12.536, 59.400],
  ["M7", 12.536, 70.200],
  ["M7", 12.536, 81.000],
  ["M7", 12.536, 91.800],
  ["M7", 12.536, 102.600],
  ["M7", 12.536, 113.400],
  ["M7", 12.536, 124.200],
  ["M7", 12.536, 135.000],
  ["M7", 12.536, 145.800],
  ["M7", 12.536, 156.600],
  ["M7", 12.536, 167.400],
  ["M7", 12.536, 178.200],
  ["M7", 12.536, 189.000],
  ["M7", 12.536, 199.800],
  ["M7", 12.536, 210.600],
  ["M7", 12.536, 221.400],
  ["M7", 12.536, 232.200],
  ["M7", 12.536, 243.000],
  ["M7", 12.536, 253.800],
  ["M7", 12.536, 264.600],
  ["M7", 12.536, 275.400],
  ["M7", 12.536, 286.200],
  ["M7", 12.536, 297.000],
  ["M7", 12.536, 307.800],
  ["M7", 12.536, 318.600],
  ["M7", 12.536, 329.400],
  ["M7", 12.536, 340.200],
  ["M7", 23.336, 5.400],
  ["M7", 23.336, 16.200],
  ["M7", 23.336, 27.000],
  ["M7", 23.336, 37.800],
  ["M7", 23.336, 48.600],
  ["M7", 23.336, 59.400],
  ["M7", 23.336, 70.200],
  ["M7", 23.336, 81.000],
  ["M7", 23.336, 91.800],
  ["M7", 23.336, 102.600],
  ["M7", 23.336, 113.400],
  ["M7", 23.336, 124.200],
  ["M7", 23.336, 135.000],
  ["M7", 23.336, 145.800],
  ["M7", 23.336, 156.600],
  ["M7", 23.336, 167.400],
  ["M7", 23.336, 178.200],
  ["M7", 23.336, 189.000],
  ["M7", 23.336, 199.800],
  ["M7", 23.336, 210.600],
  ["M7", 23.336, 221.400],
  ["M7", 23.336, 232.200],
  ["M7", 23.336, 243.000],
  ["M7", 23.336, 253.800],
  ["M7", 23.336, 264.600],
  ["M7", 23.336, 275.400],
  ["M7", 23.336, 286.200],
  ["M7", 23.336, 297.000],
  ["M7", 23.336, 307.800],
  ["M7", 23.336, 318.600],
  ["M7", 23.336, 329.400],
  ["M7", 23.336, 340.200],
  ["M7", 34.136, 5.400],
  ["M7", 34.136, 16.200],
  ["M7", 34.136, 27.000],
  ["M7", 34.136, 37.800],
  ["M7", 34.136, 48.600],
  ["M7", 34.136, 59.400],
  ["M7", 34.136, 70.200],
  ["M7", 34.136, 81.000],
  ["M7", 34.136, 91.800],
  ["M7", 34.136, 102.600],
  ["M7", 34.136, 113.400],
  ["M7", 34.136, 124.200],
  ["M7", 34.136, 135.000],
  ["M7", 34.136, 145.800],
  ["M7", 34.136, 156.600],
  ["M7", 34.136, 167.400],
  ["M7", 34.136, 178.200],
  ["M7", 34.136, 189.000],
  ["M7", 34.136, 199.800],
  ["M7", 34.136, 210.600],
  ["M7", 34.136, 221.400],
  ["M7", 34.136, 232.200],
  ["M7", 34.136, 243.000],
  ["M7", 34.136, 253.800],
  ["M7", 34.136, 264.600],
  ["M7", 34.136, 275.400],
  ["M7", 34.136, 286.200],
  ["M7", 34.136, 297.000],
  ["M7", 34.136, 307.800],
  ["M7", 34.136, 318.600],
  ["M7", 34.136, 329.400],
  ["M7", 34.136, 340.200],
  ["M7", 44.936, 5.400],
  ["M7", 44.936, 16.200],
  ["M7", 44.936, 27.000],
  ["M7", 44.936, 37.800],
  ["M7", 44.936, 48.600],
  ["M7", 44.936, 59.400],
  ["M7", 44.936, 70.200],
  ["M7", 44.936, 81.000],
  ["M7", 44.936, 91.800],
  ["M7", 44.936, 102.600],
  ["M7", 44.936, 113.400],
  ["M7", 44.936, 124.200],
  ["M7", 44.936, 135.000],
  ["M7", 44.936, 145.800],
  ["M7", 44.936, 156.600],
  ["M7", 44.936, 167.400],
  ["M7", 44.936, 178.200],
  ["M7", 44.936, 189.000],
  ["M7", 44.936, 199.800],
  ["M7", 44.936, 210.600],
  ["M7", 44.936, 221.400],
  ["M7", 44.936, 232.200],
  ["M7", 44.936, 243.000],
  ["M7", 44.936, 253.800],
  ["M7", 44.936, 264.600],
  ["M7", 44.936, 275.400],
  ["M7", 44.936, 286.200],
  ["M7", 44.936, 297.000],
  ["M7", 44.936, 307.800],
  ["M7", 44.936, 318.600],
  ["M7", 44.936, 329.400],
  ["M7", 44.936, 340.200],
  ["M7", 55.736, 5.400],
  ["M7", 55.736, 16.200],
  ["M7", 55.736, 27.000],
  ["M7", 55.736, 37.800],
  ["M7", 55.736, 48.600],
  ["M7", 55.736, 59.400],
  ["M7", 55.736, 70.200],
  ["M7", 55.736, 81.000],
  ["M7", 55.736, 91.800],
  ["M7", 55.736, 102.600],
  ["M7", 55.736, 113.400],
  ["M7", 55.736, 124.200],
  ["M7", 55.736, 135.000],
  ["M7", 55.736, 145.800],
  ["M7", 55.736, 156.600],
  ["M7", 55.736, 167.400],
  ["M7", 55.736, 178.200],
  ["M7", 55.736, 189.000],
  ["M7", 55.736, 199.800],
  ["M7", 55.736, 210.600],
  ["M7", 55.736, 221.400],
  ["M7", 55.736, 232.200],
  ["M7", 55.736, 243.000],
  ["M7", 55.736, 253.800],
  ["M7", 55.736, 264.600],
  ["M7", 55.736, 275.400],
  ["M7", 55.736, 286.200],
  ["M7", 55.736, 297.000],
  ["M7", 55.736, 307.800],
  ["M7", 55.736, 318.600],
  ["M7", 55.736, 329.400],
  ["M7", 55.736, 340.200],
  ["M7", 66.536, 5.400],
  ["M7", 66.536, 16.200],
  ["M7", 66.536, 27.000],
  ["M7", 66.536, 37.800],
  ["M7", 66.536, 48.600],
  ["M7", 66.536, 59.400],
  ["M7", 66.536, 70.200],
  ["M7", 66.536, 81.000],
  ["M7", 66.536, 91.800],
  ["M7", 66.536, 102.600],
  ["M7", 66.536, 113.400],
  ["M7", 66.536, 124.200],
  ["M7", 66.536, 135.000],
  ["M7", 66.536, 145.800],
  ["M7", 66.536, 156.600],
  ["M7", 66.536, 167.400],
  ["M7", 66.536, 178.200],
  ["M7", 66.536, 189.000],
  ["M7", 66.536, 199.800],
  ["M7", 66.536, 210.600],
  ["M7", 66.536, 221.400],
  ["M7", 66.536, 232.200],
  ["M7", 66.536, 243.000],
  ["M7", 66.536, 253.800],
  ["M7", 66.536, 264.600],
  ["M7", 66.536, 275.400],
  ["M7", 66.536, 286.200],
  ["M7", 66.536, 297.000],
  ["M7", 66.536, 307.800],
  ["M7", 66.536, 318.600],
  ["M7", 66.536, 329.400],
  ["M7", 66.536, 340.200],
  ["M7", 77.336, 5.400],
  ["M7", 77.336, 16.200],
  ["M7", 77.336, 27.000],
  ["M7", 77.336, 37.800],
  ["M7", 77.336, 48.600],
  ["M7", 77.336, 59.400],
  ["M7", 77.336, 70.200],
  ["M7", 77.336, 81.000],
  ["M7", 77.336, 91.800],
  ["M7", 77.336, 102.600],
  ["M7", 77.336, 113.400],
  ["M7", 77.336, 124.200],
  ["M7", 77.336, 135.000],
  ["M7", 77.336, 145.800],
  ["M7", 77.336, 156.600],
  ["M7", 77.336, 167.400],
  ["M7", 77.336, 178.200],
  ["M7", 77.336, 189.000],
  ["M7", 77.336, 199.800],
  ["M7", 77.336, 210.600],
  ["M7", 77.336, 221.400],
  ["M7", 77.336, 232.200],
  ["M7", 77.336, 243.000],
  ["M7", 77.336, 253.800],
  ["M7", 77.336, 264.600],
  ["M7", 77.336, 275.400],
  ["M7", 77.336, 286.200],
  ["M7", 77.336, 297.000],
  ["M7", 77.336, 307.800],
  ["M7", 77.336, 318.600],
  ["M7", 77.336, 329.400],
  ["M7", 77.336, 340.200],
  ["M7", 88.136, 5.400],
  ["M7", 88.136, 16.200],
  ["M7", 88.136, 27.000],
  ["M7", 88.136, 37.800],
  ["M7", 88.136, 48.600],
  ["M7", 88.136, 59.400],
  ["M7", 88.136, 70.200],
  ["M7", 88.136, 81.000],
  ["M7", 88.136, 91.800],
  ["M7", 88.136, 102.600],
  ["M7", 88.136, 113.400],
  ["M7", 88.136, 124.200],
  ["M7", 88.136, 135.000],
  ["M7", 88.136, 145.800],
  ["M7", 88.136, 156.600],
  ["M7", 88.136, 167.400],
  ["M7", 88.136, 178.200],
  ["M7", 88.136, 189.000],
  ["M7", 88.136, 199.800],
  ["M7", 88.136, 210.600],
  ["M7", 88.136, 221.400],
  ["M7", 88.136, 232.200],
  ["M7", 88.136, 243.000],
  ["M7", 88.136, 253.800],
  ["M7", 88.136, 264.600],
  ["M7", 88.136, 275.400],
  ["M7", 88.136, 286.200],
  ["M7", 88.136, 297.000],
  ["M7", 88.136, 307.800],
  ["M7", 88.136, 318.600],
  ["M7", 88.136, 329.400],
  ["M7", 88.136, 340.200],
  ["M7", 98.936, 5.400],
  ["M7", 98.936, 16.200],
  ["M7", 98.936, 27.000],
  ["M7", 98.936, 37.800],
  ["M7", 98.936, 48.600],
  ["M7", 98.936, 59.400],
  ["M7", 98.936, 70.200],
  ["M7", 98.936, 81.000],
  ["M7", 98.936, 91.800],
  ["M7", 98.936, 102.600],
  ["M7", 98.936, 113.400],
  ["M7", 98.936, 124.200],
  ["M7", 98.936, 135.000],
  ["M7", 98.936, 145.800],
  ["M7", 98.936, 156.600],
  ["M7", 98.936, 167.400],
  ["M7", 98.936, 178.200],
  ["M7", 98.936, 189.000],
  ["M7", 98.936, 199.800],
  ["M7", 98.936, 210.600],
  ["M7", 98.936, 221.400],
  ["M7", 98.936, 232.200],
  ["M7", 98.936, 243.000],
  ["M7", 98.936, 253.800],
  ["M7", 98.936, 264.600],
  ["M7", 98.936, 275.400],
  ["M7", 98.936, 286.200],
  ["M7", 98.936, 297.000],
  ["M7", 98.936, 307.800],
  ["M7", 98.936, 318.600],
  ["M7", 98.936, 329.400],
  ["M7", 98.936, 340.200],
  ["M7", 109.736, 5.400],
  ["M7", 109.736, 16.200],
  ["M7", 109.736, 27.000],
  ["M7", 109.736, 37.800],
  ["M7", 109.736, 48.600],
  ["M7", 109.736, 59.400],
  ["M7", 109.736, 70.200],
  ["M7", 109.736, 81.000],
  ["M7", 109.736, 91.800],
  ["M7", 109.736, 102.600],
  ["M7", 109.736, 113.400],
  ["M7", 109.736, 124.200],
  ["M7", 109.736, 135.000],
  ["M7", 109.736, 145.800],
  ["M7", 109.736, 156.600],
  ["M7", 109.736, 167.400],
  ["M7", 109.736, 178.200],
  ["M7", 109.736, 189.000],
  ["M7", 109.736, 199.800],
  ["M7", 109.736, 210.600],
  ["M7", 109.736, 221.400],
  ["M7", 109.736, 232.200],
  ["M7", 109.736, 243.000],
  ["M7", 109.736, 253.800],
  ["M7", 109.736, 264.600],
  ["M7", 109.736, 275.400],
  ["M7", 109.736, 286.200],
  ["M7", 109.736, 297.000],
  ["M7", 109.736, 307.800],
  ["M7", 109.736, 318.600],
  ["M7", 109.736, 329.400],
  ["M7", 109.736, 340.200],
  ["M7", 120.536, 5.400],
  ["M7", 120.536, 16.200],
  ["M7", 120.536, 27.000],
  ["M7", 120.536, 37.800],
  ["M7", 120.536, 48.600],
  ["M7", 120.536, 59.400],
  ["M7", 120.536, 70.200],
  ["M7", 120.536, 81.000],
  ["M7", 120.536, 91.800],
  ["M7", 120.536, 102.600],
  ["M7", 120.536, 113.400],
  ["M7", 120.536, 124.200],
  ["M7", 120.536, 135.000],
  ["M7", 120.536, 145.800],
  ["M7", 120.536, 156.600],
  ["M7", 120.536, 167.400],
  ["M7", 120.536, 178.200],
  ["M7", 120.536, 189.000],
  ["M7", 120.536, 199.800],
  ["M7", 120.536, 210.600],
  ["M7", 120.536, 221.400],
  ["M7", 120.536, 232.200],
  ["M7", 120.536, 243.000],
  ["M7", 120.536, 253.800],
  ["M7", 120.536, 264.600],
  ["M7", 120.536, 275.400],
  ["M7", 120.536, 286.200],
  ["M7", 120.536, 297.000],
  ["M7", 120.536, 307.800],
  ["M7", 120.536, 318.600],
  ["M7", 120.536, 329.400],
  ["M7", 120.536, 340.200],
  ["M7", 131.336, 5.400],
  ["M7", 131.336, 16.200],
  ["M7", 131.336, 27.000],
  ["M7", 131.336, 37.800],
  ["M7", 131.336, 48.600],
  ["M7", 131.336, 59.400],
  ["M7", 131.336, 70.200],
  ["M7", 131.336, 81.000],
  ["M7", 131.336, 91.800],
  ["M7", 131.336, 102.600],
  ["M7", 131.336, 113.400],
  ["M7", 131.336, 124.200],
  ["M7", 131.336, 135.000],
  ["M7", 131.336, 145.800],
  ["M7", 131.336, 156.600],
  ["M7", 131.336, 167.400],
  ["M7", 131.336, 178.200],
  ["M7", 131.336, 189.000],
  ["M7", 131.336, 199.800],
  ["M7", 131.336, 210.600],
  ["M7", 131.336, 221.400],
  ["M7", 131.336, 232.200],
  ["M7", 131.336, 243.000],
  ["M7", 131.336, 253.800],
  ["M7", 131.336, 264.600],
  ["M7", 131.336, 275.400],
  ["M7", 131.336, 286.200],
  ["M7", 131.336, 297.000],
  ["M7", 131.336, 307.800],
  ["M7", 131.336, 318.600],
  ["M7", 131.336, 329.400],
  ["M7", 131.336, 340.200],
  ["M7", 142.136, 5.400],
  ["M7", 142.136, 16.200],
  ["M7", 142.136, 27.000],
  ["M7", 142.136, 37.800],
  ["M7", 142.136, 48.600],
  ["M7", 142.136, 59.400],
  ["M7", 142.136, 70.200],
  ["M7", 142.136, 81.000],
  ["M7", 142.136, 91.800],
  ["M7", 142.136, 102.600],
  ["M7", 142.136, 113.400],
  ["M7", 142.136, 124.200],
  ["M7", 142.136, 135.000],
  ["M7", 142.136, 145.800],
  ["M7", 142.136, 156.600],
  ["M7", 142.136, 167.400],
  ["M7", 142.136, 178.200],
  ["M7", 142.136, 189.000],
  ["M7", 142.136, 199.800],
  ["M7", 142.136, 210.600],
  ["M7", 142.136, 221.400],
  ["M7", 142.136, 232.200],
  ["M7", 142.136, 243.000],
  ["M7", 142.136, 253.800],
  ["M7", 142.136, 264.600],
  ["M7", 142.136, 275.400],
  ["M7", 142.136, 286.200],
  ["M7", 142.136, 297.000],
  ["M7", 142.136, 307.800],
  ["M7", 142.136, 318.600],
  ["M7", 142.136, 329.400],
  ["M7", 142.136, 340.200],
  ["M7", 152.936, 5.400],
  ["M7", 152.936, 16.200],
  ["M7", 152.936, 27.000],
  ["M7", 152.936, 37.800],
  ["M7", 152.936, 48.600],
  ["M7", 152.936, 59.400],
  ["M7", 152.936, 70.200],
  ["M7", 152.936, 81.000],
  ["M7", 152.936, 91.800],
  ["M7", 152.936, 102.600],
  ["M7", 152.936, 113.400],
  ["M7", 152.936, 124.200],
  ["M7", 152.936, 135.000],
  ["M7", 152.936, 145.800],
  ["M7", 152.936, 156.600],
  ["M7", 152.936, 167.400],
  ["M7", 152.936, 178.200],
  ["M7", 152.936, 189.000],
  ["M7", 152.936, 199.800],
  ["M7", 152.936, 210.600],
  ["M7", 152.936, 221.400],
  ["M7", 152.936, 232.200],
  ["M7", 152.936, 243.000],
  ["M7", 152.936, 253.800],
  ["M7", 152.936, 264.600],
  ["M7", 152.936, 275.400],
  ["M7", 152.936, 286.200],
  ["M7", 152.936, 297.000],
  ["M7", 152.936, 307.800],
  ["M7", 152.936, 318.600],
  ["M7", 152.936, 329.400],
  ["M7", 152.936, 340.200],
  ["M7", 163.736, 5.400],
  ["M7", 163.736, 16.200],
  ["M7", 163.736, 27.000],
  ["M7", 163.736, 37.800],
  ["M7", 163.736, 48.600],
  ["M7", 163.736, 59.400],
  ["M7", 163.736, 70.200],
  ["M7", 163.736, 81.000],
  ["M7", 163.736, 91.800],
  ["M7", 163.736, 102.600],
  ["M7", 163.736, 113.400],
  ["M7", 163.736, 124.200],
  ["M7", 163.736, 135.000],
  ["M7", 163.736, 145.800],
  ["M7", 163.736, 156.600],
  ["M7", 163.736, 167.400],
  ["M7", 163.736, 178.200],
  ["M7", 163.736, 189.000],
  ["M7", 163.736, 199.800],
  ["M7", 163.736, 210.600],
  ["M7", 163.736, 221.400],
  ["M7", 163.736, 232.200],
  ["M7", 163.736, 243.000],
  ["M7", 163.736, 253.800],
  ["M7", 163.736, 264.600],
  ["M7", 163.736, 275.400],
  ["M7", 163.736, 286.200],
  ["M7", 163.736, 297.000],
  ["M7", 163.736, 307.800],
  ["M7", 163.736, 318.600],
  ["M7", 163.736, 329.400],
  ["M7", 163.736, 340.200],
  ["M7", 174.536, 5.400],
  ["M7", 174.536, 16.200],
  ["M7", 174.536, 27.000],
  ["M7", 174.536, 37.800],
  ["M7", 174.536, 48.600],
  ["M7", 174.536, 59.400],
  ["M7", 174.536, 70.200],
  ["M7", 174.536, 81.000],
  ["M7", 174.536, 91.800],
  ["M7", 174.536, 102.600],
  ["M7", 174.536, 113.400],
  ["M7", 174.536, 124.200],
  ["M7", 174.536, 135.000],
  ["M7", 174.536, 145.800],
  ["M7", 174.536, 156.600],
  ["M7", 174.536, 167.400],
  ["M7", 174.536, 178.200],
  ["M7", 174.536, 189.000],
  ["M7", 174.536, 199.800],
  ["M7", 174.536, 210.600],
  ["M7", 174.536, 221.400],
  ["M7", 174.536, 232.200],
  ["M7", 174.536, 243.000],
  ["M7", 174.536, 253.800],
  ["M7", 174.536, 264.600],
  ["M7", 174.536, 275.400],
  ["M7", 174.536, 286.200],
  ["M7", 174.536, 297.000],
  ["M7", 174.536, 307.800],
  ["M7", 174.536, 318.600],
  ["M7", 174.536, 329.400],
  ["M7", 174.536, 340.200],
  ["M7", 185.336, 5.400],
  ["M7", 185.336, 16.200],
  ["M7", 185.336, 27.000],
  ["M7", 185.336, 37.800],
  ["M7", 185.336, 48.600],
  ["M7", 185.336, 59.400],
  ["M7", 185.336, 70.200],
  ["M7", 185.336, 81.000],
  ["M7", 185.336, 91.800],
  ["M7", 185.336, 102.600],
  ["M7", 185.336, 113.400],
  ["M7", 185.336, 124.200],
  ["M7", 185.336, 135.000],
  ["M7", 185.336, 145.800],
  ["M7", 185.336, 156.600],
  ["M7", 185.336, 167.400],
  ["M7", 185.336, 178.200],
  ["M7", 185.336, 189.000],
  ["M7", 185.336, 199.800],
  ["M7", 185.336, 210.600],
  ["M7", 185.336, 221.400],
  ["M7", 185.336, 232.200],
  ["M7", 185.336, 243.000],
  ["M7", 185.336, 253.800],
  ["M7", 185.336, 264.600],
  ["M7", 185.336, 275.400],
  ["M7", 185.336, 286.200],
  ["M7", 185.336, 297.000],
  ["M7", 185.336, 307.800],
  ["M7", 185.336, 318.600],
  ["M7", 185.336, 329.400],
  ["M7", 185.336, 340.200],
]
sources.VSS = [
  ["M7", 1.000, 5.400],
  ["M7", 1.000, 16.200],
  ["M7", 1.000, 27.000],
  ["M7", 1.000, 37.800],
  ["M7", 1.000, 48.600],
  ["M7", 1.000, 59.400],
  ["M7", 1.000, 70.200],
  ["M7", 1.000, 81.000],
  ["M7", 1.000, 91.800],
  ["M7", 1.000, 102.600],
  ["M7", 1.000, 113.400],
  ["M7", 1.000, 124.200],
  ["M7", 1.000, 135.000],
  ["M7", 1.000, 145.800],
  ["M7", 1.000, 156.600],
  ["M7", 1.000, 167.400],
  ["M7", 1.000, 178.200],
  ["M7", 1.000, 189.000],
  ["M7", 1.000, 199.800],
  ["M7", 1.000, 210.600],
  ["M7", 1.000, 221.400],
  ["M7", 1.000, 232.200],
  ["M7", 1.000, 243.000],
  ["M7", 1.000, 253.800],
  ["M7", 1.000, 264.600],
  ["M7", 1.000, 275.400],
  ["M7", 1.000, 286.200],
  ["M7", 1.000, 297.000],
  ["M7", 1.000, 307.800],
  ["M7", 1.000, 318.600],
  ["M7", 1.000, 329.400],
  ["M7", 1.000, 340.200],
  ["M7", 11.800, 5.400],
  ["M7", 11.800, 16.200],
  ["M7", 11.800, 27.000],
  ["M7", 11.800, 37.800],
  ["M7", 11.800, 48.600],
  ["M7", 11.800, 59.400],
  ["M7", 11.800, 70.200],
  ["M7", 11.800, 81.000],
  ["M7", 11.800, 91.800],
  ["M7", 11.800, 102.600],
  ["M7", 11.800, 113.400],
  ["M7", 11.800, 124.200],
  ["M7", 11.800, 135.000],
  ["M7", 11.800, 145.800],
  ["M7", 11.800, 156.600],
  ["M7", 11.800, 167.400],
  ["M7", 11.800, 178.200],
  ["M7", 11.800, 189.000],
  ["M7", 11.800, 199.800],
  ["M7", 11.800, 210.600],
  ["M7", 11.800, 221.400],
  ["M7", 11.800, 232.200],
  ["M7", 11.800, 243.000],
  ["M7", 11.800, 253.800],
  ["M7", 11.800, 264.600],
  ["M7", 11.800, 275.400],
  ["M7", 11.800, 286.200],
  ["M7", 11.800, 297.000],
  ["M7", 11.800, 307.800],
  ["M7", 11.800, 318.600],
  ["M7", 11.800, 329.400],
  ["M7", 11.800, 340.200],
  ["M7", 22.600, 5.400],
  ["M7", 22.600, 16.200],
  ["M7", 22.600, 27.000],
  ["M7", 22.600, 37.800],
  ["M7", 22.600, 48.600],
  ["M7", 22.600, 59.400],
  ["M7", 22.600, 70.200],
  ["M7", 22.600, 81.000],
  ["M7", 22.600, 91.800],
  ["M7", 22.600, 102.600],
  ["M7", 22.600, 113.400],
  ["M7", 22.600, 124.200],
  ["M7", 22.600, 135.000],
  ["M7", 22.600, 145.800],
  ["M7", 22.600, 156.600],
  ["M7", 22.600, 167.400],
  ["M7", 22.600, 178.200],
  ["M7", 22.600, 189.000],
  ["M7", 22.600, 199.800],
  ["M7", 22.600, 210.600],
  ["M7", 22.600, 221.400],
  ["M7", 22.600, 232.200],
  ["M7", 22.600, 243.000],
  ["M7", 22.600, 253.800],
  ["M7", 22.600, 264.600],
  ["M7", 22.600, 275.400],
  ["M7", 22.600, 286.200],
  ["M7", 22.600, 297.000],
  ["M7", 22.600, 307.800],
  ["M7", 22.600, 318.600],
  ["M7", 22.600, 329.400],
  ["M7", 22.600, 340.200],
  ["M7", 33.400, 5.400],
  ["M7", 33.400, 16.200],
  ["M7", 33.400, 27.000],
  ["M7", 33.400, 37.800],
  ["M7", 33.400, 48.600],
  ["M7", 33.400, 59.400],
  ["M7", 33.400, 70.200],
  ["M7", 33.400, 81.000],
  ["M7", 33.400, 91.800],
  ["M7", 33.400, 102.600],
  ["M7", 33.400, 113.400],
  ["M7", 33.400, 124.200],
  ["M7", 33.400, 135.000],
  ["M7", 33.400, 145.800],
  ["M7", 33.400, 156.600],
  ["M7", 33.400, 167.400],
  ["M7", 33.400, 178.200],
  ["M7", 33.400, 189.000],
  ["M7", 33.400, 199.800],
  ["M7", 33.400, 210.600],
  ["M7", 33.400, 221.400],
  ["M7", 33.400, 232.200],
  ["M7", 33.400, 243.000],
  ["M7", 33.400, 253.800],
  ["M7", 33.400, 264.600],
  ["M7", 33.400, 275.400],
  ["M7", 33.400, 286.200],
  ["M7", 33.400, 297.000],
  ["M7", 33.400, 307.800],
  ["M7", 33.400, 318.600],
  ["M7", 33.400, 329.400],
  ["M7", 33.400, 340.200],
  ["M7", 44.200, 5.400],
  ["M7", 44.200, 16.200],
  ["M7", 44.200, 27.000],
  ["M7", 44.200, 37.800],
  ["M7", 44.200, 48.600],
  ["M7", 44.200, 59.400],
  ["M7", 44.200, 70.200],
  ["M7", 44.200, 81.000],
  ["M7", 44.200, 91.800],
  ["M7", 44.200, 102.600],
  ["M7", 44.200, 113.400],
  ["M7", 44.200, 124.200],
  ["M7", 44.200, 135.000],
  ["M7", 44.200, 145.800],
  ["M7", 44.200, 156.600],
  ["M7", 44.200, 167.400],
  ["M7", 44.200, 178.200],
  ["M7", 44.200, 189.000],
  ["M7", 44.200, 199.800],
  ["M7", 44.200, 210.600],
  ["M7", 44.200, 221.400],
  ["M7", 44.200, 232.200],
  ["M7", 44.200, 243.000],
  ["M7", 44.200, 253.800],
  ["M7", 44.200, 264.600],
  ["M7", 44.200, 275.400],
  ["M7", 44.200, 286.200],
  ["M7", 44.200, 297.000],
  ["M7", 44.200, 307.800],
  ["M7", 44.200, 318.600],
  ["M7", 44.200, 329.400],
  ["M7", 44.200, 340.200],
  ["M7", 55.000, 5.400],
  ["M7", 55.000, 16.200],
  ["M7", 55.000, 27.000],
  ["M7", 55.000, 37.800],
  ["M7", 55.000, 48.600],
  ["M7", 55.000, 59.400],
  ["M7", 55.000, 70.200],
  ["M7", 55.000, 81.000],
  ["M7", 55.000, 91.800],
  ["M7", 55.000, 102.600],
  ["M7", 55.000, 113.400],
  ["M7", 55.000, 124.200],
  ["M7", 55.000, 135.000],
  ["M7", 55.000, 145.800],
  ["M7", 55.000, 156.600],
  ["M7", 55.000, 167.400],
  ["M7", 55.000, 178.200],
  ["M7", 55.000, 189.000],
  ["M7", 55.000, 199.800],
  ["M7", 55.000, 210.600],
  ["M7", 55.000, 221.400],
  ["M7", 55.000, 232.200],
  ["M7", 55.000, 243.000],
  ["M7", 55.000, 253.800],
  ["M7", 55.000, 264.600],
  ["M7", 55.000, 275.400],
  ["M7", 55.000, 286.200],
  ["M7", 55.000, 297.000],
  ["M7", 55.000, 307.800],
  ["M7", 55.000, 318.600],
  ["M7", 55.000, 329.400],
  ["M7", 55.000, 340.200],
  ["M7", 65.800, 5.400],
  ["M7", 65.800, 16.200],
  ["M7", 65.800, 27.000],
  ["M7", 65.800, 37.800],
  ["M7", 65.800, 48.600],
  ["M7", 65.800, 59.400],
  ["M7", 65.800, 70.200],
  ["M7", 65.800, 81.000],
  ["M7", 65.800, 91.800],
  ["M7", 65.800, 102.600],
  ["M7", 65.800, 113.400],
  ["M7", 65.800, 124.200],
  ["M7", 65.800, 135.000],
  ["M7", 65.800, 145.800],
  ["M7", 65.800, 156.600],
  ["M7", 65.800, 167.400],
  ["M7", 65.800, 178.200],
  ["M7", 65.800, 189.000],
  ["M7", 65.800, 199.800],
  ["M7", 65.800, 210.600],
  ["M7", 65.800, 221.400],
  ["M7", 65.800, 232.200],
  ["M7", 65.800, 243.000],
  ["M7", 65.800, 253.800],
  ["M7", 65.800, 264.600],
  ["M7", 65.800, 275.400],
  ["M7", 65.800, 286.200],
  ["M7", 65.800, 297.000],
  ["M7", 65.800, 307.800],
  ["M7", 65.800, 318.600],
  ["M7", 65.800, 329.400],
  ["M7", 65.800, 340.200],
  ["M7", 76.600, 5.400],
  ["M7", 76.600, 16.200],
  ["M7", 76.600, 27.000],
  ["M7", 76.600, 37.800],
  ["M7", 76.600, 48.600],
  ["M7", 76.600, 59.400],
  ["M7", 76.600, 70.200],
  ["M7", 76.600, 81.000],
  ["M7", 76.600, 91.800],
  ["M7", 76.600, 102.600],
  ["M7", 76.600, 113.400],
  ["M7", 76.600, 124.200],
  ["M7", 76.600, 135.000],
  ["M7", 76.600, 145.800],
  ["M7", 76.600, 156.600],
  ["M7", 76.600, 167.400],
  ["M7", 76.600, 178.200],
  ["M7", 76.600, 189.000],
  ["M7", 76.600, 199.800],
  ["M7", 76.600, 210.600],
  ["M7", 76.600, 221.400],
  ["M7", 76.600, 232.200],
  ["M7", 76.600, 243.000],
  ["M7", 76.600, 253.800],
  ["M7", 76.600, 264.600],
  ["M7", 76.600, 275.400],
  ["M7", 76.600, 286.200],
  ["M7", 76.600, 297.000],
  ["M7", 76.600, 307.800],
  ["M7", 76.600, 318.600],
  ["M7", 76.600, 329.400],
  ["M7", 76.600, 340.200],
  ["M7", 87.400, 5.400],
  ["M7", 87.400, 16.200],
  ["M7", 87.400, 27.000],
  ["M7", 87.400, 37.800],
  ["M7", 87.400, 48.600],
  ["M7", 87.400, 59.400],
  ["M7", 87.400, 70.200],
  ["M7", 87.400, 81.000],
  ["M7", 87.400, 91.800],
  ["M7", 87.400, 102.600],
  ["M7", 87.400, 113.400],
  ["M7", 87.400, 124.200],
  ["M7", 87.400, 135.000],
  ["M7", 87.400, 145.800],
  ["M7", 87.400, 156.600],
  ["M7", 87.400, 167.400],
  ["M7", 87.400, 178.200],
  ["M7", 87.400, 189.000],
  ["M7", 87.400, 199.800],
  ["M7", 87.400, 210.600],
  ["M7", 87.400, 221.400],
  ["M7", 87.400, 232.200],
  ["M7", 87.400, 243.000],
  ["M7", 87.400, 253.800],
  ["M7", 87.400, 264.600],
  ["M7", 87.400, 275.400],
  ["M7", 87.400, 286.200],
  ["M7", 87.400, 297.000],
  ["M7", 87.400, 307.800],
  ["M7", 87.400, 318.600],
  ["M7", 87.400, 329.400],
  ["M7", 87.400, 340.200],
  ["M7", 98.200, 5.400],
  ["M7", 98.200, 16.200],
  ["M7", 98.200, 27.000],
  ["M7", 98.200, 37.800],
  ["M7", 98.200, 48.600],
  ["M7", 98.200, 59.400],
  ["M7", 98.200, 70.200],
  ["M7", 98.200, 81.000],
  ["M7", 98.200, 91.800],
  ["M7", 98.200, 102.600],
  ["M7", 98.200, 113.400],
  ["M7", 98.200, 124.200],
  ["M7", 98.200, 135.000],
  ["M7", 98.200, 145.800],
  ["M7", 98.200, 156.600],
  ["M7", 98.200, 167.400],
  ["M7", 98.200, 178.200],
  ["M7", 98.200, 189.000],
  ["M7", 98.200, 199.800],
  ["M7", 98.200, 210.600],
  ["M7", 98.200, 221.400],
  ["M7", 98.200, 232.200],
  ["M7", 98.200, 243.000],
  ["M7", 98.200, 253.800],
  ["M7", 98.200, 264.600],
  ["M7", 98.200, 275.400],
  ["M7", 98.200, 286.200],
  ["M7", 98.200, 297.000],
  ["M7", 98.200, 307.800],
  ["M7", 98.200, 318.600],
  ["M7", 98.200, 329.400],
  ["M7", 98.200, 340.200],
  ["M7", 109.000, 5.400],
  ["M7", 109.000, 16.200],
  ["M7", 109.000, 27.000],
  ["M7", 109.000, 37.800],
  ["M7", 109.000, 48.600],
  ["M7", 109.000, 59.400],
  ["M7", 109.000, 70.200],
  ["M7", 109.000, 81.000],
  ["M7", 109.000, 91.800],
  ["M7", 109.000, 102.600],
  ["M7", 109.000, 113.400],
  ["M7", 109.000, 124.200],
  ["M7", 109.000, 135.000],
  ["M7", 109.000, 145.800],
  ["M7", 109.000, 156.600],
  ["M7", 109.000, 167.400],
  ["M7", 109.000, 178.200],
  ["M7", 109.000, 189.000],
  ["M7", 109.000, 199.800],
  ["M7", 109.000, 210.600],
  ["M7", 109.000, 221.400],
  ["M7", 109.000, 232.200],
  ["M7", 109.000, 243.000],
  ["M7", 109.000, 253.800],
  ["M7", 109.000, 264.600],
  ["M7", 109.000, 275.400],
  ["M7", 109.000, 286.200],
  ["M7", 109.000, 297.000],
  ["M7", 109.000, 307.800],
  ["M7", 109.000, 318.600],
  ["M7", 109.000, 329.400],
  ["M7", 109.000, 340.200],
  ["M7", 119.800, 5.400],
  ["M7", 119.800, 16.200],
  ["M7", 119.800, 27.000],
  ["M7", 119.800, 37.800],
  ["M7", 119.800, 48.600],
  ["M7", 119.800, 59.400],
  ["M7", 119.800, 70.200],
  ["M7", 119.800, 81.000],
  ["M7", 119.800, 91.800],
  ["M7", 119.800, 102.600],
  ["M7", 119.800, 113.400],
  ["M7", 119.800, 124.200],
  ["M7", 119.800, 135.000],
  ["M7", 119.800, 145.800],
  ["M7", 119.800, 156.600],
  ["M7", 119.800, 167.400],
  ["M7", 119.800, 178.200],
  ["M7", 119.800, 189.000],
  ["M7", 119.800, 199.800],
  ["M7", 119.800, 210.600],
  ["M7", 119.800, 221.400],
  ["M7", 119.800, 232.200],
  ["M7", 119.800, 243.000],
  ["M7", 119.800, 253.800],
  ["M7", 119.800, 264.600],
  ["M7", 119.800, 275.400],
  ["M7", 119.800, 286.200],
  ["M7", 119.800, 297.000],
  ["M7", 119.800, 307.800],
  ["M7", 119.800, 318.600],
  ["M7", 119.800, 329.400],
  ["M7", 119.800, 340.200],
  ["M7", 130.600, 5.400],
  ["M7", 130.600, 16.200],
  ["M7", 130.600, 27.000],
  ["M7", 130.600, 37.800],
  ["M7", 130.600, 48.600],
  ["M7", 130.600, 59.400],
  ["M7", 130.600, 70.200],
  ["M7", 130.600, 81.000],
  ["M7", 130.600, 91.800],
  ["M7", 130.600, 102.600],
  ["M7", 130.600, 113.400],
  ["M7", 130.600, 124.200],
  ["M7", 130.600, 135.000],
  ["M7", 130.600, 145.800],
  ["M7", 130.600, 156.600],
  ["M7", 130.600, 167.400],
  ["M7", 130.600, 178.200],
  ["M7", 130.600, 189.000],
  ["M7", 130.600, 199.800],
  ["M7", 130.600, 210.600],
  ["M7", 130.600, 221.400],
  ["M7", 130.600, 232.200],
  ["M7", 130.600, 243.000],
  ["M7", 130.600, 253.800],
  ["M7", 130.600, 264.600],
  ["M7", 130.600, 275.400],
  ["M7", 130.600, 286.200],
  ["M7", 130.600, 297.000],
  ["M7", 130.600, 307.800],
  ["M7", 130.600, 318.600],
  ["M7", 130.600, 329.400],
  ["M7", 130.600, 340.200],
  ["M7", 141.400, 5.400],
  ["M7", 141.400, 16.200],
  ["M7", 141.400, 27.000],
  ["M7", 141.400, 37.800],
  ["M7", 141.400, 48.600],
  ["M7", 141.400, 59.400],
  ["M7", 141.400, 70.200],
  ["M7", 141.400, 81.000],
  ["M7", 141.400, 91.800],
  ["M7", 141.400, 102.600],
  ["M7", 141.400, 113.400],
  ["M7", 141.400, 124.200],
  ["M7", 141.400, 135.000],
  ["M7", 141.400, 145.800],
  ["M7", 141.400, 156.600],
  ["M7", 141.400, 167.400],
  ["M7", 141.400, 178.200],
  ["M7", 141.400, 189.000],
  ["M7", 141.400, 199.800],
  ["M7", 141.400, 210.600],
  ["M7", 141.400, 221.400],
  ["M7", 141.400, 232.200],
  ["M7", 141.400, 243.000],
  ["M7", 141.400, 253.800],
  ["M7", 141.400, 264.600],
  ["M7", 141.400, 275.400],
  ["M7", 141.400, 286.200],
  ["M7", 141.400, 297.000],
  ["M7", 141.400, 307.800],
  ["M7", 141.400, 318.600],
  ["M7", 141.400, 329.400],
  ["M7", 141.400, 340.200],
  ["M7", 152.200, 5.400],
  ["M7", 152.200, 16.200],
  ["M7", 152.200, 27.000],
  ["M7", 152.200, 37.800],
  ["M7", 152.200, 48.600],
  ["M7", 152.200, 59.400],
  ["M7", 152.200, 70.200],
  ["M7", 152.200, 81.000],
  ["M7", 152.200, 91.800],
  ["M7", 152.200, 102.600],
  ["M7", 152.200, 113.400],
  ["M7", 152.200, 124.200],
  ["M7", 152.200, 135.000],
  ["M7", 152.200, 145.800],
  ["M7", 152.200, 156.600],
  ["M7", 152.200, 167.400],
  ["M7", 152.200, 178.200],
  ["M7", 152.200, 189.000],
  ["M7", 152.200, 199.800],
  ["M7", 152.200, 210.600],
  ["M7", 152.200, 221.400],
  ["M7", 152.200, 232.200],
  ["M7", 152.200, 243.000],
  ["M7", 152.200, 253.800],
  ["M7", 152.200, 264.600],
  ["M7", 152.200, 275.400],
  ["M7", 152.200, 286.200],
  ["M7", 152.200, 297.000],
  ["M7", 152.200, 307.800],
  ["M7", 152.200, 318.600],
  ["M7", 152.200, 329.400],
  ["M7", 152.200, 340.200],
  ["M7", 163.000, 5.400],
  ["M7", 163.000, 16.200],
  ["M7", 163.000, 27.000],
  ["M7", 163.000, 37.800],
  ["M7", 163.000, 48.600],
  ["M7", 163.000, 59.400],
  ["M7", 163.000, 70.200],
  ["M7", 163.000, 81.000],
  ["M7", 163.000, 91.800],
  ["M7", 163.000, 102.600],
  ["M7", 163.000, 113.400],
  ["M7", 163.000, 124.200],
  ["M7", 163.000, 135.000],
  ["M7", 163.000, 145.800],
  ["M7", 163.000, 156.600],
  ["M7", 163.000, 167.400],
  ["M7", 163.000, 178.200],
  ["M7", 163.000, 189.000],
  ["M7", 163.000, 199.800],
  ["M7", 163.000, 210.600],
  ["M7", 163.000, 221.400],
  ["M7", 163.000, 232.200],
  ["M7", 163.000, 243.000],
  ["M7", 163.000, 253.800],
  ["M7", 163.000, 264.600],
  ["M7", 163.000, 275.400],
  ["M7", 163.000, 286.200],
  ["M7", 163.000, 297.000],
  ["M7", 163.000, 307.800],
  ["M7", 163.000, 318.600],
  ["M7", 163.000, 329.400],
  ["M7", 163.000, 340.200],
  ["M7", 173.800, 5.400],
  ["M7", 173.800, 16.200],
  ["M7", 173.800, 27.000],
  ["M7", 173.800, 37.800],
  ["M7", 173.800, 48.600],
  ["M7", 173.800, 59.400],
  ["M7", 173.800, 70.200],
  ["M7", 173.800, 81.000],
  ["M7", 173.800, 91.800],
  ["M7", 173.800, 102.600],
  ["M7", 173.800, 113.400],
  ["M7", 173.800, 124.200],
  ["M7", 173.800, 135.000],
  ["M7", 173.800, 145.800],
  ["M7", 173.800, 156.600],
  ["M7", 173.800, 167.400],
  ["M7", 173.800, 178.200],
  ["M7", 173.800, 189.000],
  ["M7", 173.800, 199.800],
  ["M7", 173.800, 210.600],
  ["M7", 173.800, 221.400],
  ["M7", 173.800, 232.200],
  ["M7", 173.800, 243.000],
  ["M7", 173.800, 253.800],
  ["M7", 173.800, 264.600],
  ["M7", 173.800, 275.400],
  ["M7", 173.800, 286.200],
  ["M7", 173.800, 297.000],
  ["M7", 173.800, 307.800],
  ["M7", 173.800, 318.600],
  ["M7", 173.800, 329.400],
  ["M7", 173.800, 340.200],
  ["M7", 184.600, 5.400],
  ["M7", 184.600, 16.200],
  ["M7", 184.600, 27.000],
  ["M7", 184.600, 37.800],
  ["M7", 184.600, 48.600],
  ["M7", 184.600, 59.400],
  ["M7", 184.600, 70.200],
  ["M7", 184.600, 81.000],
  ["M7", 184.600, 91.800],
  ["M7", 184.600, 102.600],
  ["M7", 184.600, 113.400],
  ["M7", 184.600, 124.200],
  ["M7", 184.600, 135.000],
  ["M7", 184.600, 145.800],
  ["M7", 184.600, 156.600],
  ["M7", 184.600, 167.400],
  ["M7", 184.600, 178.200],
  ["M7", 184.600, 189.000],
  ["M7", 184.600, 199.800],
  ["M7", 184.600, 210.600],
  ["M7", 184.600, 221.400],
  ["M7", 184.600, 232.200],
  ["M7", 184.600, 243.000],
  ["M7", 184.600, 253.800],
  ["M7", 184.600, 264.600],
  ["M7", 184.600, 275.400],
  ["M7", 184.600, 286.200],
  ["M7", 184.600, 297.000],
  ["M7", 184.600, 307.800],
  ["M7", 184.600, 318.600],
  ["M7", 184.600, 329.400],
  ["M7", 184.600, 340.200],
]
