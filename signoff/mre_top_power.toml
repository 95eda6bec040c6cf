# Top-level power: workload and bump feed points
# Written by scripts/bump_sources.py from the top's routed DEF; do not edit.
# 5 x 12 bumps at 50 um, 16 um pads, 8 points 2 um apart
# on each strap of the rail under a pad.

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [["M9", 7.600, 22.195], ["M9", 7.600, 24.195], ["M9", 7.600, 26.195], ["M9", 7.600, 28.195], ["M9", 7.600, 30.195], ["M9", 7.600, 32.195], ["M9", 7.600, 34.195], ["M9", 7.600, 36.195], ["M9", 13.000, 22.195], ["M9", 13.000, 24.195], ["M9", 13.000, 26.195], ["M9", 13.000, 28.195], ["M9", 13.000, 30.195], ["M9", 13.000, 32.195], ["M9", 13.000, 34.195], ["M9", 13.000, 36.195], ["M9", 18.400, 22.195], ["M9", 18.400, 24.195], ["M9", 18.400, 26.195], ["M9", 18.400, 28.195], ["M9", 18.400, 30.195], ["M9", 18.400, 32.195], ["M9", 18.400, 34.195], ["M9", 18.400, 36.195], ["M9", 110.200, 22.195], ["M9", 110.200, 24.195], ["M9", 110.200, 26.195], ["M9", 110.200, 28.195], ["M9", 110.200, 30.195], ["M9", 110.200, 32.195], ["M9", 110.200, 34.195], ["M9", 110.200, 36.195], ["M9", 115.600, 22.195], ["M9", 115.600, 24.195], ["M9", 115.600, 26.195], ["M9", 115.600, 28.195], ["M9", 115.600, 30.195], ["M9", 115.600, 32.195], ["M9", 115.600, 34.195], ["M9", 115.600, 36.195], ["M9", 207.400, 22.195], ["M9", 207.400, 24.195], ["M9", 207.400, 26.195], ["M9", 207.400, 28.195], ["M9", 207.400, 30.195], ["M9", 207.400, 32.195], ["M9", 207.400, 34.195], ["M9", 207.400, 36.195], ["M9", 212.800, 22.195], ["M9", 212.800, 24.195], ["M9", 212.800, 26.195], ["M9", 212.800, 28.195], ["M9", 212.800, 30.195], ["M9", 212.800, 32.195], ["M9", 212.800, 34.195], ["M9", 212.800, 36.195], ["M9", 218.200, 22.195], ["M9", 218.200, 24.195], ["M9", 218.200, 26.195], ["M9", 218.200, 28.195], ["M9", 218.200, 30.195], ["M9", 218.200, 32.195], ["M9", 218.200, 34.195], ["M9", 218.200, 36.195], ["M9", 310.000, 22.195], ["M9", 310.000, 24.195], ["M9", 310.000, 26.195], ["M9", 310.000, 28.195], ["M9", 310.000, 30.195], ["M9", 310.000, 32.195], ["M9", 310.000, 34.195], ["M9", 310.000, 36.195], ["M9", 315.400, 22.195], ["M9", 315.400, 24.195], ["M9", 315.400, 26.195], ["M9", 315.400, 28.195], ["M9", 315.400, 30.195], ["M9", 315.400, 32.195], ["M9", 315.400, 34.195], ["M9", 315.400, 36.195], ["M9", 407.200, 22.195], ["M9", 407.200, 24.195], ["M9", 407.200, 26.195], ["M9", 407.200, 28.195], ["M9", 407.200, 30.195], ["M9", 407.200, 32.195], ["M9", 407.200, 34.195], ["M9", 407.200, 36.195], ["M9", 412.600, 22.195], ["M9", 412.600, 24.195], ["M9", 412.600, 26.195], ["M9", 412.600, 28.195], ["M9", 412.600, 30.195], ["M9", 412.600, 32.195], ["M9", 412.600, 34.195], ["M9", 412.600, 36.195], ["M9", 418.000, 22.195], ["M9", 418.000, 24.195], ["M9", 418.000, 26.195], ["M9", 418.000, 28.195], ["M9", 418.000, 30.195], ["M9", 418.000, 32.195], ["M9", 418.000, 34.195], ["M9", 418.000, 36.195], ["M9", 509.800, 22.195], ["M9", 509.800, 24.195], ["M9", 509.800, 26.195], ["M9", 509.800, 28.195], ["M9", 509.800, 30.195], ["M9", 509.800, 32.195], ["M9", 509.800, 34.195], ["M9", 509.800, 36.195], ["M9", 515.200, 22.195], ["M9", 515.200, 24.195], ["M9", 515.200, 26.195], ["M9", 515.200, 28.195], ["M9", 515.200, 30.195], ["M9", 515.200, 32.195], ["M9", 515.200, 34.195], ["M9", 515.200, 36.195], ["M9", 56.200, 72.195], ["M9", 56.200, 74.195], ["M9", 56.200, 76.195], ["M9", 56.200, 78.195], ["M9", 56.200, 80.195], ["M9", 56.200, 82.195], ["M9", 56.200, 84.195], ["M9", 56.200, 86.195], ["M9", 61.600, 72.195], ["M9", 61.600, 74.195], ["M9", 61.600, 76.195], ["M9", 61.600, 78.195], ["M9", 61.600, 80.195], ["M9", 61.600, 82.195], ["M9", 61.600, 84.195], ["M9", 61.600, 86.195], ["M9", 67.000, 72.195], ["M9", 67.000, 74.195], ["M9", 67.000, 76.195], ["M9", 67.000, 78.195], ["M9", 67.000, 80.195], ["M9", 67.000, 82.195], ["M9", 67.000, 84.195], ["M9", 67.000, 86.195], ["M9", 158.800, 72.195], ["M9", 158.800, 74.195], ["M9", 158.800, 76.195], ["M9", 158.800, 78.195], ["M9", 158.800, 80.195], ["M9", 158.800, 82.195], ["M9", 158.800, 84.195], ["M9", 158.800, 86.195], ["M9", 164.200, 72.195], ["M9", 164.200, 74.195], ["M9", 164.200, 76.195], ["M9", 164.200, 78.195], ["M9", 164.200, 80.195], ["M9", 164.200, 82.195], ["M9", 164.200, 84.195], ["M9", 164.200, 86.195], ["M9", 169.600, 72.195], ["M9", 169.600, 74.195], ["M9", 169.600, 76.195], ["M9", 169.600, 78.195], ["M9", 169.600, 80.195], ["M9", 169.600, 82.195], ["M9", 169.600, 84.195], ["M9", 169.600, 86.195], ["M9", 256.000, 72.195], ["M9", 256.000, 74.195], ["M9", 256.000, 76.195], ["M9", 256.000, 78.195], ["M9", 256.000, 80.195], ["M9", 256.000, 82.195], ["M9", 256.000, 84.195], ["M9", 256.000, 86.195], ["M9", 261.400, 72.195], ["M9", 261.400, 74.195], ["M9", 261.400, 76.195], ["M9", 261.400, 78.195], ["M9", 261.400, 80.195], ["M9", 261.400, 82.195], ["M9", 261.400, 84.195], ["M9", 261.400, 86.195], ["M9", 266.800, 72.195], ["M9", 266.800, 74.195], ["M9", 266.800, 76.195], ["M9", 266.800, 78.195], ["M9", 266.800, 80.195], ["M9", 266.800, 82.195], ["M9", 266.800, 84.195], ["M9", 266.800, 86.195], ["M9", 358.600, 72.195], ["M9", 358.600, 74.195], ["M9", 358.600, 76.195], ["M9", 358.600, 78.195], ["M9", 358.600, 80.195], ["M9", 358.600, 82.195], ["M9", 358.600, 84.195], ["M9", 358.600, 86.195], ["M9", 364.000, 72.195], ["M9", 364.000, 74.195], ["M9", 364.000, 76.195], ["M9", 364.000, 78.195], ["M9", 364.000, 80.195], ["M9", 364.000, 82.195], ["M9", 364.000, 84.195], ["M9", 364.000, 86.195], ["M9", 369.400, 72.195], ["M9", 369.400, 74.195], ["M9", 369.400, 76.195], ["M9", 369.400, 78.195], ["M9", 369.400, 80.195], ["M9", 369.400, 82.195], ["M9", 369.400, 84.195], ["M9", 369.400, 86.195], ["M9", 455.800, 72.195], ["M9", 455.800, 74.195], ["M9", 455.800, 76.195], ["M9", 455.800, 78.195], ["M9", 455.800, 80.195], ["M9", 455.800, 82.195], ["M9", 455.800, 84.195], ["M9", 455.800, 86.195], ["M9", 461.200, 72.195], ["M9", 461.200, 74.195], ["M9", 461.200, 76.195], ["M9", 461.200, 78.195], ["M9", 461.200, 80.195], ["M9", 461.200, 82.195], ["M9", 461.200, 84.195], ["M9", 461.200, 86.195], ["M9", 466.600, 72.195], ["M9", 466.600, 74.195], ["M9", 466.600, 76.195], ["M9", 466.600, 78.195], ["M9", 466.600, 80.195], ["M9", 466.600, 82.195], ["M9", 466.600, 84.195], ["M9", 466.600, 86.195], ["M9", 558.400, 72.195], ["M9", 558.400, 74.195], ["M9", 558.400, 76.195], ["M9", 558.400, 78.195], ["M9", 558.400, 80.195], ["M9", 558.400, 82.195], ["M9", 558.400, 84.195], ["M9", 558.400, 86.195], ["M9", 563.800, 72.195], ["M9", 563.800, 74.195], ["M9", 563.800, 76.195], ["M9", 563.800, 78.195], ["M9", 563.800, 80.195], ["M9", 563.800, 82.195], ["M9", 563.800, 84.195], ["M9", 563.800, 86.195], ["M9", 569.200, 72.195], ["M9", 569.200, 74.195], ["M9", 569.200, 76.195], ["M9", 569.200, 78.195], ["M9", 569.200, 80.195], ["M9", 569.200, 82.195], ["M9", 569.200, 84.195], ["M9", 569.200, 86.195], ["M9", 7.600, 122.195], ["M9", 7.600, 124.195], ["M9", 7.600, 126.195], ["M9", 7.600, 128.195], ["M9", 7.600, 130.195], ["M9", 7.600, 132.195], ["M9", 7.600, 134.195], ["M9", 7.600, 136.195], ["M9", 13.000, 122.195], ["M9", 13.000, 124.195], ["M9", 13.000, 126.195], ["M9", 13.000, 128.195], ["M9", 13.000, 130.195], ["M9", 13.000, 132.195], ["M9", 13.000, 134.195], ["M9", 13.000, 136.195], ["M9", 18.400, 122.195], ["M9", 18.400, 124.195], ["M9", 18.400, 126.195], ["M9", 18.400, 128.195], ["M9", 18.400, 130.195], ["M9", 18.400, 132.195], ["M9", 18.400, 134.195], ["M9", 18.400, 136.195], ["M9", 110.200, 122.195], ["M9", 110.200, 124.195], ["M9", 110.200, 126.195], ["M9", 110.200, 128.195], ["M9", 110.200, 130.195], ["M9", 110.200, 132.195], ["M9", 110.200, 134.195], ["M9", 110.200, 136.195], ["M9", 115.600, 122.195], ["M9", 115.600, 124.195], ["M9", 115.600, 126.195], ["M9", 115.600, 128.195], ["M9", 115.600, 130.195], ["M9", 115.600, 132.195], ["M9", 115.600, 134.195], ["M9", 115.600, 136.195], ["M9", 207.400, 122.195], ["M9", 207.400, 124.195], ["M9", 207.400, 126.195], ["M9", 207.400, 128.195], ["M9", 207.400, 130.195], ["M9", 207.400, 132.195], ["M9", 207.400, 134.195], ["M9", 207.400, 136.195], ["M9", 212.800, 122.195], ["M9", 212.800, 124.195], ["M9", 212.800, 126.195], ["M9", 212.800, 128.195], ["M9", 212.800, 130.195], ["M9", 212.800, 132.195], ["M9", 212.800, 134.195], ["M9", 212.800, 136.195], ["M9", 218.200, 122.195], ["M9", 218.200, 124.195], ["M9", 218.200, 126.195], ["M9", 218.200, 128.195], ["M9", 218.200, 130.195], ["M9", 218.200, 132.195], ["M9", 218.200, 134.195], ["M9", 218.200, 136.195], ["M9", 310.000, 122.195], ["M9", 310.000, 124.195], ["M9", 310.000, 126.195], ["M9", 310.000, 128.195], ["M9", 310.000, 130.195], ["M9", 310.000, 132.195], ["M9", 310.000, 134.195], ["M9", 310.000, 136.195], ["M9", 315.400, 122.195], ["M9", 315.400, 124.195], ["M9", 315.400, 126.195], ["M9", 315.400, 128.195], ["M9", 315.400, 130.195], ["M9", 315.400, 132.195], ["M9", 315.400, 134.195], ["M9", 315.400, 136.195], ["M9", 407.200, 122.195], ["M9", 407.200, 124.195], ["M9", 407.200, 126.195], ["M9", 407.200, 128.195], ["M9", 407.200, 130.195], ["M9", 407.200, 132.195], ["M9", 407.200, 134.195], ["M9", 407.200, 136.195], ["M9", 412.600, 122.195], ["M9", 412.600, 124.195], ["M9", 412.600, 126.195], ["M9", 412.600, 128.195], ["M9", 412.600, 130.195], ["M9", 412.600, 132.195], ["M9", 412.600, 134.195], ["M9", 412.600, 136.195], ["M9", 418.000, 122.195], ["M9", 418.000, 124.195], ["M9", 418.000, 126.195], ["M9", 418.000, 128.195], ["M9", 418.000, 130.195], ["M9", 418.000, 132.195], ["M9", 418.000, 134.195], ["M9", 418.000, 136.195], ["M9", 509.800, 122.195], ["M9", 509.800, 124.195], ["M9", 509.800, 126.195], ["M9", 509.800, 128.195], ["M9", 509.800, 130.195], ["M9", 509.800, 132.195], ["M9", 509.800, 134.195], ["M9", 509.800, 136.195], ["M9", 515.200, 122.195], ["M9", 515.200, 124.195], ["M9", 515.200, 126.195], ["M9", 515.200, 128.195], ["M9", 515.200, 130.195], ["M9", 515.200, 132.195], ["M9", 515.200, 134.195], ["M9", 515.200, 136.195], ["M9", 56.200, 172.195], ["M9", 56.200, 174.195], ["M9", 56.200, 176.195], ["M9", 56.200, 178.195], ["M9", 56.200, 180.195], ["M9", 56.200, 182.195], ["M9", 56.200, 184.195], ["M9", 56.200, 186.195], ["M9", 61.600, 172.195], ["M9", 61.600, 174.195], ["M9", 61.600, 176.195], ["M9", 61.600, 178.195], ["M9", 61.600, 180.195], ["M9", 61.600, 182.195], ["M9", 61.600, 184.195], ["M9", 61.600, 186.195], ["M9", 67.000, 172.195], ["M9", 67.000, 174.195], ["M9", 67.000, 176.195], ["M9", 67.000, 178.195], ["M9", 67.000, 180.195], ["M9", 67.000, 182.195], ["M9", 67.000, 184.195], ["M9", 67.000, 186.195], ["M9", 158.800, 172.195], ["M9", 158.800, 174.195], ["M9", 158.800, 176.195], ["M9", 158.800, 178.195], ["M9", 158.800, 180.195], ["M9", 158.800, 182.195], ["M9", 158.800, 184.195], ["M9", 158.800, 186.195], ["M9", 164.200, 172.195], ["M9", 164.200, 174.195], ["M9", 164.200, 176.195], ["M9", 164.200, 178.195], ["M9", 164.200, 180.195], ["M9", 164.200, 182.195], ["M9", 164.200, 184.195], ["M9", 164.200, 186.195], ["M9", 169.600, 172.195], ["M9", 169.600, 174.195], ["M9", 169.600, 176.195], ["M9", 169.600, 178.195], ["M9", 169.600, 180.195], ["M9", 169.600, 182.195], ["M9", 169.600, 184.195], ["M9", 169.600, 186.195], ["M9", 256.000, 172.195], ["M9", 256.000, 174.195], ["M9", 256.000, 176.195], ["M9", 256.000, 178.195], ["M9", 256.000, 180.195], ["M9", 256.000, 182.195], ["M9", 256.000, 184.195], ["M9", 256.000, 186.195], ["M9", 261.400, 172.195], ["M9", 261.400, 174.195], ["M9", 261.400, 176.195], ["M9", 261.400, 178.195], ["M9", 261.400, 180.195], ["M9", 261.400, 182.195], ["M9", 261.400, 184.195], ["M9", 261.400, 186.195], ["M9", 266.800, 172.195], ["M9", 266.800, 174.195], ["M9", 266.800, 176.195], ["M9", 266.800, 178.195], ["M9", 266.800, 180.195], ["M9", 266.800, 182.195], ["M9", 266.800, 184.195], ["M9", 266.800, 186.195], ["M9", 358.600, 172.195], ["M9", 358.600, 174.195], ["M9", 358.600, 176.195], ["M9", 358.600, 178.195], ["M9", 358.600, 180.195], ["M9", 358.600, 182.195], ["M9", 358.600, 184.195], ["M9", 358.600, 186.195], ["M9", 364.000, 172.195], ["M9", 364.000, 174.195], ["M9", 364.000, 176.195], ["M9", 364.000, 178.195], ["M9", 364.000, 180.195], ["M9", 364.000, 182.195], ["M9", 364.000, 184.195], ["M9", 364.000, 186.195], ["M9", 369.400, 172.195], ["M9", 369.400, 174.195], ["M9", 369.400, 176.195], ["M9", 369.400, 178.195], ["M9", 369.400, 180.195], ["M9", 369.400, 182.195], ["M9", 369.400, 184.195], ["M9", 369.400, 186.195], ["M9", 455.800, 172.195], ["M9", 455.800, 174.195], ["M9", 455.800, 176.195], ["M9", 455.800, 178.195], ["M9", 455.800, 180.195], ["M9", 455.800, 182.195], ["M9", 455.800, 184.195], ["M9", 455.800, 186.195], ["M9", 461.200, 172.195], ["M9", 461.200, 174.195], ["M9", 461.200, 176.195], ["M9", 461.200, 178.195], ["M9", 461.200, 180.195], ["M9", 461.200, 182.195], ["M9", 461.200, 184.195], ["M9", 461.200, 186.195], ["M9", 466.600, 172.195], ["M9", 466.600, 174.195], ["M9", 466.600, 176.195], ["M9", 466.600, 178.195], ["M9", 466.600, 180.195], ["M9", 466.600, 182.195], ["M9", 466.600, 184.195], ["M9", 466.600, 186.195], ["M9", 558.400, 172.195], ["M9", 558.400, 174.195], ["M9", 558.400, 176.195], ["M9", 558.400, 178.195], ["M9", 558.400, 180.195], ["M9", 558.400, 182.195], ["M9", 558.400, 184.195], ["M9", 558.400, 186.195], ["M9", 563.800, 172.195], ["M9", 563.800, 174.195], ["M9", 563.800, 176.195], ["M9", 563.800, 178.195], ["M9", 563.800, 180.195], ["M9", 563.800, 182.195], ["M9", 563.800, 184.195], ["M9", 563.800, 186.195], ["M9", 569.200, 172.195], ["M9", 569.200, 174.195], ["M9", 569.200, 176.195], ["M9", 569.200, 178.195], ["M9", 569.200, 180.195], ["M9", 569.200, 182.195], ["M9", 569.200, 184.195], ["M9", 569.200, 186.195], ["M9", 7.600, 222.195], ["M9", 7.600, 224.195], ["M9", 7.600, 226.195], ["M9", 7.600, 228.195], ["M9", 7.600, 230.195], ["M9", 7.600, 232.195], ["M9", 7.600, 234.195], ["M9", 7.600, 236.195], ["M9", 13.000, 222.195], ["M9", 13.000, 224.195], ["M9", 13.000, 226.195], ["M9", 13.000, 228.195], ["M9", 13.000, 230.195], ["M9", 13.000, 232.195], ["M9", 13.000, 234.195], ["M9", 13.000, 236.195], ["M9", 18.400, 222.195], ["M9", 18.400, 224.195], ["M9", 18.400, 226.195], ["M9", 18.400, 228.195], ["M9", 18.400, 230.195], ["M9", 18.400, 232.195], ["M9", 18.400, 234.195], ["M9", 18.400, 236.195], ["M9", 110.200, 222.195], ["M9", 110.200, 224.195], ["M9", 110.200, 226.195], ["M9", 110.200, 228.195], ["M9", 110.200, 230.195], ["M9", 110.200, 232.195], ["M9", 110.200, 234.195], ["M9", 110.200, 236.195], ["M9", 115.600, 222.195], ["M9", 115.600, 224.195], ["M9", 115.600, 226.195], ["M9", 115.600, 228.195], ["M9", 115.600, 230.195], ["M9", 115.600, 232.195], ["M9", 115.600, 234.195], ["M9", 115.600, 236.195], ["M9", 207.400, 222.195], ["M9", 207.400, 224.195], ["M9", 207.400, 226.195], ["M9", 207.400, 228.195], ["M9", 207.400, 230.195], ["M9", 207.400, 232.195], ["M9", 207.400, 234.195], ["M9", 207.400, 236.195], ["M9", 212.800, 222.195], ["M9", 212.800, 224.195], ["M9", 212.800, 226.195], ["M9", 212.800, 228.195], ["M9", 212.800, 230.195], ["M9", 212.800, 232.195], ["M9", 212.800, 234.195], ["M9", 212.800, 236.195], ["M9", 218.200, 222.195], ["M9", 218.200, 224.195], ["M9", 218.200, 226.195], ["M9", 218.200, 228.195], ["M9", 218.200, 230.195], ["M9", 218.200, 232.195], ["M9", 218.200, 234.195], ["M9", 218.200, 236.195], ["M9", 310.000, 222.195], ["M9", 310.000, 224.195], ["M9", 310.000, 226.195], ["M9", 310.000, 228.195], ["M9", 310.000, 230.195], ["M9", 310.000, 232.195], ["M9", 310.000, 234.195], ["M9", 310.000, 236.195], ["M9", 315.400, 222.195], ["M9", 315.400, 224.195], ["M9", 315.400, 226.195], ["M9", 315.400, 228.195], ["M9", 315.400, 230.195], ["M9", 315.400, 232.195], ["M9", 315.400, 234.195], ["M9", 315.400, 236.195], ["M9", 407.200, 222.195], ["M9", 407.200, 224.195], ["M9", 407.200, 226.195], ["M9", 407.200, 228.195], ["M9", 407.200, 230.195], ["M9", 407.200, 232.195], ["M9", 407.200, 234.195], ["M9", 407.200, 236.195], ["M9", 412.600, 222.195], ["M9", 412.600, 224.195], ["M9", 412.600, 226.195], ["M9", 412.600, 228.195], ["M9", 412.600, 230.195], ["M9", 412.600, 232.195], ["M9", 412.600, 234.195], ["M9", 412.600, 236.195], ["M9", 418.000, 222.195], ["M9", 418.000, 224.195], ["M9", 418.000, 226.195], ["M9", 418.000, 228.195], ["M9", 418.000, 230.195], ["M9", 418.000, 232.195], ["M9", 418.000, 234.195], ["M9", 418.000, 236.195], ["M9", 509.800, 222.195], ["M9", 509.800, 224.195], ["M9", 509.800, 226.195], ["M9", 509.800, 228.195], ["M9", 509.800, 230.195], ["M9", 509.800, 232.195], ["M9", 509.800, 234.195], ["M9", 509.800, 236.195], ["M9", 515.200, 222.195], ["M9", 515.200, 224.195], ["M9", 515.200, 226.195], ["M9", 515.200, 228.195], ["M9", 515.200, 230.195], ["M9", 515.200, 232.195], ["M9", 515.200, 234.195], ["M9", 515.200, 236.195]]
sources.VSS = [["M9", 59.000, 22.195], ["M9", 59.000, 24.195], ["M9", 59.000, 26.195], ["M9", 59.000, 28.195], ["M9", 59.000, 30.195], ["M9", 59.000, 32.195], ["M9", 59.000, 34.195], ["M9", 59.000, 36.195], ["M9", 64.400, 22.195], ["M9", 64.400, 24.195], ["M9", 64.400, 26.195], ["M9", 64.400, 28.195], ["M9", 64.400, 30.195], ["M9", 64.400, 32.195], ["M9", 64.400, 34.195], ["M9", 64.400, 36.195], ["M9", 69.800, 22.195], ["M9", 69.800, 24.195], ["M9", 69.800, 26.195], ["M9", 69.800, 28.195], ["M9", 69.800, 30.195], ["M9", 69.800, 32.195], ["M9", 69.800, 34.195], ["M9", 69.800, 36.195], ["M9", 156.200, 22.195], ["M9", 156.200, 24.195], ["M9", 156.200, 26.195], ["M9", 156.200, 28.195], ["M9", 156.200, 30.195], ["M9", 156.200, 32.195], ["M9", 156.200, 34.195], ["M9", 156.200, 36.195], ["M9", 161.600, 22.195], ["M9", 161.600, 24.195], ["M9", 161.600, 26.195], ["M9", 161.600, 28.195], ["M9", 161.600, 30.195], ["M9", 161.600, 32.195], ["M9", 161.600, 34.195], ["M9", 161.600, 36.195], ["M9", 167.000, 22.195], ["M9", 167.000, 24.195], ["M9", 167.000, 26.195], ["M9", 167.000, 28.195], ["M9", 167.000, 30.195], ["M9", 167.000, 32.195], ["M9", 167.000, 34.195], ["M9", 167.000, 36.195], ["M9", 258.800, 22.195], ["M9", 258.800, 24.195], ["M9", 258.800, 26.195], ["M9", 258.800, 28.195], ["M9", 258.800, 30.195], ["M9", 258.800, 32.195], ["M9", 258.800, 34.195], ["M9", 258.800, 36.195], ["M9", 264.200, 22.195], ["M9", 264.200, 24.195], ["M9", 264.200, 26.195], ["M9", 264.200, 28.195], ["M9", 264.200, 30.195], ["M9", 264.200, 32.195], ["M9", 264.200, 34.195], ["M9", 264.200, 36.195], ["M9", 269.600, 22.195], ["M9", 269.600, 24.195], ["M9", 269.600, 26.195], ["M9", 269.600, 28.195], ["M9", 269.600, 30.195], ["M9", 269.600, 32.195], ["M9", 269.600, 34.195], ["M9", 269.600, 36.195], ["M9", 356.000, 22.195], ["M9", 356.000, 24.195], ["M9", 356.000, 26.195], ["M9", 356.000, 28.195], ["M9", 356.000, 30.195], ["M9", 356.000, 32.195], ["M9", 356.000, 34.195], ["M9", 356.000, 36.195], ["M9", 361.400, 22.195], ["M9", 361.400, 24.195], ["M9", 361.400, 26.195], ["M9", 361.400, 28.195], ["M9", 361.400, 30.195], ["M9", 361.400, 32.195], ["M9", 361.400, 34.195], ["M9", 361.400, 36.195], ["M9", 366.800, 22.195], ["M9", 366.800, 24.195], ["M9", 366.800, 26.195], ["M9", 366.800, 28.195], ["M9", 366.800, 30.195], ["M9", 366.800, 32.195], ["M9", 366.800, 34.195], ["M9", 366.800, 36.195], ["M9", 458.600, 22.195], ["M9", 458.600, 24.195], ["M9", 458.600, 26.195], ["M9", 458.600, 28.195], ["M9", 458.600, 30.195], ["M9", 458.600, 32.195], ["M9", 458.600, 34.195], ["M9", 458.600, 36.195], ["M9", 464.000, 22.195], ["M9", 464.000, 24.195], ["M9", 464.000, 26.195], ["M9", 464.000, 28.195], ["M9", 464.000, 30.195], ["M9", 464.000, 32.195], ["M9", 464.000, 34.195], ["M9", 464.000, 36.195], ["M9", 469.400, 22.195], ["M9", 469.400, 24.195], ["M9", 469.400, 26.195], ["M9", 469.400, 28.195], ["M9", 469.400, 30.195], ["M9", 469.400, 32.195], ["M9", 469.400, 34.195], ["M9", 469.400, 36.195], ["M9", 555.800, 22.195], ["M9", 555.800, 24.195], ["M9", 555.800, 26.195], ["M9", 555.800, 28.195], ["M9", 555.800, 30.195], ["M9", 555.800, 32.195], ["M9", 555.800, 34.195], ["M9", 555.800, 36.195], ["M9", 561.200, 22.195], ["M9", 561.200, 24.195], ["M9", 561.200, 26.195], ["M9", 561.200, 28.195], ["M9", 561.200, 30.195], ["M9", 561.200, 32.195], ["M9", 561.200, 34.195], ["M9", 561.200, 36.195], ["M9", 566.600, 22.195], ["M9", 566.600, 24.195], ["M9", 566.600, 26.195], ["M9", 566.600, 28.195], ["M9", 566.600, 30.195], ["M9", 566.600, 32.195], ["M9", 566.600, 34.195], ["M9", 566.600, 36.195], ["M9", 10.400, 72.195], ["M9", 10.400, 74.195], ["M9", 10.400, 76.195], ["M9", 10.400, 78.195], ["M9", 10.400, 80.195], ["M9", 10.400, 82.195], ["M9", 10.400, 84.195], ["M9", 10.400, 86.195], ["M9", 15.800, 72.195], ["M9", 15.800, 74.195], ["M9", 15.800, 76.195], ["M9", 15.800, 78.195], ["M9", 15.800, 80.195], ["M9", 15.800, 82.195], ["M9", 15.800, 84.195], ["M9", 15.800, 86.195], ["M9", 107.600, 72.195], ["M9", 107.600, 74.195], ["M9", 107.600, 76.195], ["M9", 107.600, 78.195], ["M9", 107.600, 80.195], ["M9", 107.600, 82.195], ["M9", 107.600, 84.195], ["M9", 107.600, 86.195], ["M9", 113.000, 72.195], ["M9", 113.000, 74.195], ["M9", 113.000, 76.195], ["M9", 113.000, 78.195], ["M9", 113.000, 80.195], ["M9", 113.000, 82.195], ["M9", 113.000, 84.195], ["M9", 113.000, 86.195], ["M9", 118.400, 72.195], ["M9", 118.400, 74.195], ["M9", 118.400, 76.195], ["M9", 118.400, 78.195], ["M9", 118.400, 80.195], ["M9", 118.400, 82.195], ["M9", 118.400, 84.195], ["M9", 118.400, 86.195], ["M9", 210.200, 72.195], ["M9", 210.200, 74.195], ["M9", 210.200, 76.195], ["M9", 210.200, 78.195], ["M9", 210.200, 80.195], ["M9", 210.200, 82.195], ["M9", 210.200, 84.195], ["M9", 210.200, 86.195], ["M9", 215.600, 72.195], ["M9", 215.600, 74.195], ["M9", 215.600, 76.195], ["M9", 215.600, 78.195], ["M9", 215.600, 80.195], ["M9", 215.600, 82.195], ["M9", 215.600, 84.195], ["M9", 215.600, 86.195], ["M9", 307.400, 72.195], ["M9", 307.400, 74.195], ["M9", 307.400, 76.195], ["M9", 307.400, 78.195], ["M9", 307.400, 80.195], ["M9", 307.400, 82.195], ["M9", 307.400, 84.195], ["M9", 307.400, 86.195], ["M9", 312.800, 72.195], ["M9", 312.800, 74.195], ["M9", 312.800, 76.195], ["M9", 312.800, 78.195], ["M9", 312.800, 80.195], ["M9", 312.800, 82.195], ["M9", 312.800, 84.195], ["M9", 312.800, 86.195], ["M9", 318.200, 72.195], ["M9", 318.200, 74.195], ["M9", 318.200, 76.195], ["M9", 318.200, 78.195], ["M9", 318.200, 80.195], ["M9", 318.200, 82.195], ["M9", 318.200, 84.195], ["M9", 318.200, 86.195], ["M9", 410.000, 72.195], ["M9", 410.000, 74.195], ["M9", 410.000, 76.195], ["M9", 410.000, 78.195], ["M9", 410.000, 80.195], ["M9", 410.000, 82.195], ["M9", 410.000, 84.195], ["M9", 410.000, 86.195], ["M9", 415.400, 72.195], ["M9", 415.400, 74.195], ["M9", 415.400, 76.195], ["M9", 415.400, 78.195], ["M9", 415.400, 80.195], ["M9", 415.400, 82.195], ["M9", 415.400, 84.195], ["M9", 415.400, 86.195], ["M9", 507.200, 72.195], ["M9", 507.200, 74.195], ["M9", 507.200, 76.195], ["M9", 507.200, 78.195], ["M9", 507.200, 80.195], ["M9", 507.200, 82.195], ["M9", 507.200, 84.195], ["M9", 507.200, 86.195], ["M9", 512.600, 72.195], ["M9", 512.600, 74.195], ["M9", 512.600, 76.195], ["M9", 512.600, 78.195], ["M9", 512.600, 80.195], ["M9", 512.600, 82.195], ["M9", 512.600, 84.195], ["M9", 512.600, 86.195], ["M9", 518.000, 72.195], ["M9", 518.000, 74.195], ["M9", 518.000, 76.195], ["M9", 518.000, 78.195], ["M9", 518.000, 80.195], ["M9", 518.000, 82.195], ["M9", 518.000, 84.195], ["M9", 518.000, 86.195], ["M9", 59.000, 122.195], ["M9", 59.000, 124.195], ["M9", 59.000, 126.195], ["M9", 59.000, 128.195], ["M9", 59.000, 130.195], ["M9", 59.000, 132.195], ["M9", 59.000, 134.195], ["M9", 59.000, 136.195], ["M9", 64.400, 122.195], ["M9", 64.400, 124.195], ["M9", 64.400, 126.195], ["M9", 64.400, 128.195], ["M9", 64.400, 130.195], ["M9", 64.400, 132.195], ["M9", 64.400, 134.195], ["M9", 64.400, 136.195], ["M9", 69.800, 122.195], ["M9", 69.800, 124.195], ["M9", 69.800, 126.195], ["M9", 69.800, 128.195], ["M9", 69.800, 130.195], ["M9", 69.800, 132.195], ["M9", 69.800, 134.195], ["M9", 69.800, 136.195], ["M9", 156.200, 122.195], ["M9", 156.200, 124.195], ["M9", 156.200, 126.195], ["M9", 156.200, 128.195], ["M9", 156.200, 130.195], ["M9", 156.200, 132.195], ["M9", 156.200, 134.195], ["M9", 156.200, 136.195], ["M9", 161.600, 122.195], ["M9", 161.600, 124.195], ["M9", 161.600, 126.195], ["M9", 161.600, 128.195], ["M9", 161.600, 130.195], ["M9", 161.600, 132.195], ["M9", 161.600, 134.195], ["M9", 161.600, 136.195], ["M9", 167.000, 122.195], ["M9", 167.000, 124.195], ["M9", 167.000, 126.195], ["M9", 167.000, 128.195], ["M9", 167.000, 130.195], ["M9", 167.000, 132.195], ["M9", 167.000, 134.195], ["M9", 167.000, 136.195], ["M9", 258.800, 122.195], ["M9", 258.800, 124.195], ["M9", 258.800, 126.195], ["M9", 258.800, 128.195], ["M9", 258.800, 130.195], ["M9", 258.800, 132.195], ["M9", 258.800, 134.195], ["M9", 258.800, 136.195], ["M9", 264.200, 122.195], ["M9", 264.200, 124.195], ["M9", 264.200, 126.195], ["M9", 264.200, 128.195], ["M9", 264.200, 130.195], ["M9", 264.200, 132.195], ["M9", 264.200, 134.195], ["M9", 264.200, 136.195], ["M9", 269.600, 122.195], ["M9", 269.600, 124.195], ["M9", 269.600, 126.195], ["M9", 269.600, 128.195], ["M9", 269.600, 130.195], ["M9", 269.600, 132.195], ["M9", 269.600, 134.195], ["M9", 269.600, 136.195], ["M9", 356.000, 122.195], ["M9", 356.000, 124.195], ["M9", 356.000, 126.195], ["M9", 356.000, 128.195], ["M9", 356.000, 130.195], ["M9", 356.000, 132.195], ["M9", 356.000, 134.195], ["M9", 356.000, 136.195], ["M9", 361.400, 122.195], ["M9", 361.400, 124.195], ["M9", 361.400, 126.195], ["M9", 361.400, 128.195], ["M9", 361.400, 130.195], ["M9", 361.400, 132.195], ["M9", 361.400, 134.195], ["M9", 361.400, 136.195], ["M9", 366.800, 122.195], ["M9", 366.800, 124.195], ["M9", 366.800, 126.195], ["M9", 366.800, 128.195], ["M9", 366.800, 130.195], ["M9", 366.800, 132.195], ["M9", 366.800, 134.195], ["M9", 366.800, 136.195], ["M9", 458.600, 122.195], ["M9", 458.600, 124.195], ["M9", 458.600, 126.195], ["M9", 458.600, 128.195], ["M9", 458.600, 130.195], ["M9", 458.600, 132.195], ["M9", 458.600, 134.195], ["M9", 458.600, 136.195], ["M9", 464.000, 122.195], ["M9", 464.000, 124.195], ["M9", 464.000, 126.195], ["M9", 464.000, 128.195], ["M9", 464.000, 130.195], ["M9", 464.000, 132.195], ["M9", 464.000, 134.195], ["M9", 464.000, 136.195], ["M9", 469.400, 122.195], ["M9", 469.400, 124.195], ["M9", 469.400, 126.195], ["M9", 469.400, 128.195], ["M9", 469.400, 130.195], ["M9", 469.400, 132.195], ["M9", 469.400, 134.195], ["M9", 469.400, 136.195], ["M9", 555.800, 122.195], ["M9", 555.800, 124.195], ["M9", 555.800, 126.195], ["M9", 555.800, 128.195], ["M9", 555.800, 130.195], ["M9", 555.800, 132.195], ["M9", 555.800, 134.195], ["M9", 555.800, 136.195], ["M9", 561.200, 122.195], ["M9", 561.200, 124.195], ["M9", 561.200, 126.195], ["M9", 561.200, 128.195], ["M9", 561.200, 130.195], ["M9", 561.200, 132.195], ["M9", 561.200, 134.195], ["M9", 561.200, 136.195], ["M9", 566.600, 122.195], ["M9", 566.600, 124.195], ["M9", 566.600, 126.195], ["M9", 566.600, 128.195], ["M9", 566.600, 130.195], ["M9", 566.600, 132.195], ["M9", 566.600, 134.195], ["M9", 566.600, 136.195], ["M9", 10.400, 172.195], ["M9", 10.400, 174.195], ["M9", 10.400, 176.195], ["M9", 10.400, 178.195], ["M9", 10.400, 180.195], ["M9", 10.400, 182.195], ["M9", 10.400, 184.195], ["M9", 10.400, 186.195], ["M9", 15.800, 172.195], ["M9", 15.800, 174.195], ["M9", 15.800, 176.195], ["M9", 15.800, 178.195], ["M9", 15.800, 180.195], ["M9", 15.800, 182.195], ["M9", 15.800, 184.195], ["M9", 15.800, 186.195], ["M9", 107.600, 172.195], ["M9", 107.600, 174.195], ["M9", 107.600, 176.195], ["M9", 107.600, 178.195], ["M9", 107.600, 180.195], ["M9", 107.600, 182.195], ["M9", 107.600, 184.195], ["M9", 107.600, 186.195], ["M9", 113.000, 172.195], ["M9", 113.000, 174.195], ["M9", 113.000, 176.195], ["M9", 113.000, 178.195], ["M9", 113.000, 180.195], ["M9", 113.000, 182.195], ["M9", 113.000, 184.195], ["M9", 113.000, 186.195], ["M9", 118.400, 172.195], ["M9", 118.400, 174.195], ["M9", 118.400, 176.195], ["M9", 118.400, 178.195], ["M9", 118.400, 180.195], ["M9", 118.400, 182.195], ["M9", 118.400, 184.195], ["M9", 118.400, 186.195], ["M9", 210.200, 172.195], ["M9", 210.200, 174.195], ["M9", 210.200, 176.195], ["M9", 210.200, 178.195], ["M9", 210.200, 180.195], ["M9", 210.200, 182.195], ["M9", 210.200, 184.195], ["M9", 210.200, 186.195], ["M9", 215.600, 172.195], ["M9", 215.600, 174.195], ["M9", 215.600, 176.195], ["M9", 215.600, 178.195], ["M9", 215.600, 180.195], ["M9", 215.600, 182.195], ["M9", 215.600, 184.195], ["M9", 215.600, 186.195], ["M9", 307.400, 172.195], ["M9", 307.400, 174.195], ["M9", 307.400, 176.195], ["M9", 307.400, 178.195], ["M9", 307.400, 180.195], ["M9", 307.400, 182.195], ["M9", 307.400, 184.195], ["M9", 307.400, 186.195], ["M9", 312.800, 172.195], ["M9", 312.800, 174.195], ["M9", 312.800, 176.195], ["M9", 312.800, 178.195], ["M9", 312.800, 180.195], ["M9", 312.800, 182.195], ["M9", 312.800, 184.195], ["M9", 312.800, 186.195], ["M9", 318.200, 172.195], ["M9", 318.200, 174.195], ["M9", 318.200, 176.195], ["M9", 318.200, 178.195], ["M9", 318.200, 180.195], ["M9", 318.200, 182.195], ["M9", 318.200, 184.195], ["M9", 318.200, 186.195], ["M9", 410.000, 172.195], ["M9", 410.000, 174.195], ["M9", 410.000, 176.195], ["M9", 410.000, 178.195], ["M9", 410.000, 180.195], ["M9", 410.000, 182.195], ["M9", 410.000, 184.195], ["M9", 410.000, 186.195], ["M9", 415.400, 172.195], ["M9", 415.400, 174.195], ["M9", 415.400, 176.195], ["M9", 415.400, 178.195], ["M9", 415.400, 180.195], ["M9", 415.400, 182.195], ["M9", 415.400, 184.195], ["M9", 415.400, 186.195], ["M9", 507.200, 172.195], ["M9", 507.200, 174.195], ["M9", 507.200, 176.195], ["M9", 507.200, 178.195], ["M9", 507.200, 180.195], ["M9", 507.200, 182.195], ["M9", 507.200, 184.195], ["M9", 507.200, 186.195], ["M9", 512.600, 172.195], ["M9", 512.600, 174.195], ["M9", 512.600, 176.195], ["M9", 512.600, 178.195], ["M9", 512.600, 180.195], ["M9", 512.600, 182.195], ["M9", 512.600, 184.195], ["M9", 512.600, 186.195], ["M9", 518.000, 172.195], ["M9", 518.000, 174.195], ["M9", 518.000, 176.195], ["M9", 518.000, 178.195], ["M9", 518.000, 180.195], ["M9", 518.000, 182.195], ["M9", 518.000, 184.195], ["M9", 518.000, 186.195], ["M9", 59.000, 222.195], ["M9", 59.000, 224.195], ["M9", 59.000, 226.195], ["M9", 59.000, 228.195], ["M9", 59.000, 230.195], ["M9", 59.000, 232.195], ["M9", 59.000, 234.195], ["M9", 59.000, 236.195], ["M9", 64.400, 222.195], ["M9", 64.400, 224.195], ["M9", 64.400, 226.195], ["M9", 64.400, 228.195], ["M9", 64.400, 230.195], ["M9", 64.400, 232.195], ["M9", 64.400, 234.195], ["M9", 64.400, 236.195], ["M9", 69.800, 222.195], ["M9", 69.800, 224.195], ["M9", 69.800, 226.195], ["M9", 69.800, 228.195], ["M9", 69.800, 230.195], ["M9", 69.800, 232.195], ["M9", 69.800, 234.195], ["M9", 69.800, 236.195], ["M9", 156.200, 222.195], ["M9", 156.200, 224.195], ["M9", 156.200, 226.195], ["M9", 156.200, 228.195], ["M9", 156.200, 230.195], ["M9", 156.200, 232.195], ["M9", 156.200, 234.195], ["M9", 156.200, 236.195], ["M9", 161.600, 222.195], ["M9", 161.600, 224.195], ["M9", 161.600, 226.195], ["M9", 161.600, 228.195], ["M9", 161.600, 230.195], ["M9", 161.600, 232.195], ["M9", 161.600, 234.195], ["M9", 161.600, 236.195], ["M9", 167.000, 222.195], ["M9", 167.000, 224.195], ["M9", 167.000, 226.195], ["M9", 167.000, 228.195], ["M9", 167.000, 230.195], ["M9", 167.000, 232.195], ["M9", 167.000, 234.195], ["M9", 167.000, 236.195], ["M9", 258.800, 222.195], ["M9", 258.800, 224.195], ["M9", 258.800, 226.195], ["M9", 258.800, 228.195], ["M9", 258.800, 230.195], ["M9", 258.800, 232.195], ["M9", 258.800, 234.195], ["M9", 258.800, 236.195], ["M9", 264.200, 222.195], ["M9", 264.200, 224.195], ["M9", 264.200, 226.195], ["M9", 264.200, 228.195], ["M9", 264.200, 230.195], ["M9", 264.200, 232.195], ["M9", 264.200, 234.195], ["M9", 264.200, 236.195], ["M9", 269.600, 222.195], ["M9", 269.600, 224.195], ["M9", 269.600, 226.195], ["M9", 269.600, 228.195], ["M9", 269.600, 230.195], ["M9", 269.600, 232.195], ["M9", 269.600, 234.195], ["M9", 269.600, 236.195], ["M9", 356.000, 222.195], ["M9", 356.000, 224.195], ["M9", 356.000, 226.195], ["M9", 356.000, 228.195], ["M9", 356.000, 230.195], ["M9", 356.000, 232.195], ["M9", 356.000, 234.195], ["M9", 356.000, 236.195], ["M9", 361.400, 222.195], ["M9", 361.400, 224.195], ["M9", 361.400, 226.195], ["M9", 361.400, 228.195], ["M9", 361.400, 230.195], ["M9", 361.400, 232.195], ["M9", 361.400, 234.195], ["M9", 361.400, 236.195], ["M9", 366.800, 222.195], ["M9", 366.800, 224.195], ["M9", 366.800, 226.195], ["M9", 366.800, 228.195], ["M9", 366.800, 230.195], ["M9", 366.800, 232.195], ["M9", 366.800, 234.195], ["M9", 366.800, 236.195], ["M9", 458.600, 222.195], ["M9", 458.600, 224.195], ["M9", 458.600, 226.195], ["M9", 458.600, 228.195], ["M9", 458.600, 230.195], ["M9", 458.600, 232.195], ["M9", 458.600, 234.195], ["M9", 458.600, 236.195], ["M9", 464.000, 222.195], ["M9", 464.000, 224.195], ["M9", 464.000, 226.195], ["M9", 464.000, 228.195], ["M9", 464.000, 230.195], ["M9", 464.000, 232.195], ["M9", 464.000, 234.195], ["M9", 464.000, 236.195], ["M9", 469.400, 222.195], ["M9", 469.400, 224.195], ["M9", 469.400, 226.195], ["M9", 469.400, 228.195], ["M9", 469.400, 230.195], ["M9", 469.400, 232.195], ["M9", 469.400, 234.195], ["M9", 469.400, 236.195], ["M9", 555.800, 222.195], ["M9", 555.800, 224.195], ["M9", 555.800, 226.195], ["M9", 555.800, 228.195], ["M9", 555.800, 230.195], ["M9", 555.800, 232.195], ["M9", 555.800, 234.195], ["M9", 555.800, 236.195], ["M9", 561.200, 222.195], ["M9", 561.200, 224.195], ["M9", 561.200, 226.195], ["M9", 561.200, 228.195], ["M9", 561.200, 230.195], ["M9", 561.200, 232.195], ["M9", 561.200, 234.195], ["M9", 561.200, 236.195], ["M9", 566.600, 222.195], ["M9", 566.600, 224.195], ["M9", 566.600, 226.195], ["M9", 566.600, 228.195], ["M9", 566.600, 230.195], ["M9", 566.600, 232.195], ["M9", 566.600, 234.195], ["M9", 566.600, 236.195]]
