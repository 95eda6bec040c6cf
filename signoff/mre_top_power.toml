# Top-level power: workload and bump feed points
# Written by scripts/bump_sources.py from the top's routed DEF; do not edit.
# 5 x 12 bumps at 50 um, 16 um pads, three points each.

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [["M9", 7.600, 22.195], ["M9", 7.600, 29.195], ["M9", 7.600, 36.195], ["M9", 115.600, 22.195], ["M9", 115.600, 29.195], ["M9", 115.600, 36.195], ["M9", 223.600, 22.195], ["M9", 223.600, 29.195], ["M9", 223.600, 36.195], ["M9", 310.000, 22.195], ["M9", 310.000, 29.195], ["M9", 310.000, 36.195], ["M9", 418.000, 22.195], ["M9", 418.000, 29.195], ["M9", 418.000, 36.195], ["M9", 504.400, 22.195], ["M9", 504.400, 29.195], ["M9", 504.400, 36.195], ["M9", 72.400, 72.195], ["M9", 72.400, 79.195], ["M9", 72.400, 86.195], ["M9", 158.800, 72.195], ["M9", 158.800, 79.195], ["M9", 158.800, 86.195], ["M9", 266.800, 72.195], ["M9", 266.800, 79.195], ["M9", 266.800, 86.195], ["M9", 353.200, 72.195], ["M9", 353.200, 79.195], ["M9", 353.200, 86.195], ["M9", 461.200, 72.195], ["M9", 461.200, 79.195], ["M9", 461.200, 86.195], ["M9", 569.200, 72.195], ["M9", 569.200, 79.195], ["M9", 569.200, 86.195], ["M9", 7.600, 122.195], ["M9", 7.600, 129.195], ["M9", 7.600, 136.195], ["M9", 115.600, 122.195], ["M9", 115.600, 129.195], ["M9", 115.600, 136.195], ["M9", 223.600, 122.195], ["M9", 223.600, 129.195], ["M9", 223.600, 136.195], ["M9", 310.000, 122.195], ["M9", 310.000, 129.195], ["M9", 310.000, 136.195], ["M9", 418.000, 122.195], ["M9", 418.000, 129.195], ["M9", 418.000, 136.195], ["M9", 504.400, 122.195], ["M9", 504.400, 129.195], ["M9", 504.400, 136.195], ["M9", 72.400, 172.195], ["M9", 72.400, 179.195], ["M9", 72.400, 186.195], ["M9", 158.800, 172.195], ["M9", 158.800, 179.195], ["M9", 158.800, 186.195], ["M9", 266.800, 172.195], ["M9", 266.800, 179.195], ["M9", 266.800, 186.195], ["M9", 353.200, 172.195], ["M9", 353.200, 179.195], ["M9", 353.200, 186.195], ["M9", 461.200, 172.195], ["M9", 461.200, 179.195], ["M9", 461.200, 186.195], ["M9", 569.200, 172.195], ["M9", 569.200, 179.195], ["M9", 569.200, 186.195], ["M9", 7.600, 222.195], ["M9", 7.600, 229.195], ["M9", 7.600, 236.195], ["M9", 115.600, 222.195], ["M9", 115.600, 229.195], ["M9", 115.600, 236.195], ["M9", 223.600, 222.195], ["M9", 223.600, 229.195], ["M9", 223.600, 236.195], ["M9", 310.000, 222.195], ["M9", 310.000, 229.195], ["M9", 310.000, 236.195], ["M9", 418.000, 222.195], ["M9", 418.000, 229.195], ["M9", 418.000, 236.195], ["M9", 504.400, 222.195], ["M9", 504.400, 229.195], ["M9", 504.400, 236.195]]
sources.VSS = [["M9", 69.800, 22.195], ["M9", 69.800, 29.195], ["M9", 69.800, 36.195], ["M9", 156.200, 22.195], ["M9", 156.200, 29.195], ["M9", 156.200, 36.195], ["M9", 264.200, 22.195], ["M9", 264.200, 29.195], ["M9", 264.200, 36.195], ["M9", 372.200, 22.195], ["M9", 372.200, 29.195], ["M9", 372.200, 36.195], ["M9", 458.600, 22.195], ["M9", 458.600, 29.195], ["M9", 458.600, 36.195], ["M9", 566.600, 22.195], ["M9", 566.600, 29.195], ["M9", 566.600, 36.195], ["M9", 5.000, 72.195], ["M9", 5.000, 79.195], ["M9", 5.000, 86.195], ["M9", 113.000, 72.195], ["M9", 113.000, 79.195], ["M9", 113.000, 86.195], ["M9", 221.000, 72.195], ["M9", 221.000, 79.195], ["M9", 221.000, 86.195], ["M9", 307.400, 72.195], ["M9", 307.400, 79.195], ["M9", 307.400, 86.195], ["M9", 415.400, 72.195], ["M9", 415.400, 79.195], ["M9", 415.400, 86.195], ["M9", 523.400, 72.195], ["M9", 523.400, 79.195], ["M9", 523.400, 86.195], ["M9", 69.800, 122.195], ["M9", 69.800, 129.195], ["M9", 69.800, 136.195], ["M9", 156.200, 122.195], ["M9", 156.200, 129.195], ["M9", 156.200, 136.195], ["M9", 264.200, 122.195], ["M9", 264.200, 129.195], ["M9", 264.200, 136.195], ["M9", 372.200, 122.195], ["M9", 372.200, 129.195], ["M9", 372.200, 136.195], ["M9", 458.600, 122.195], ["M9", 458.600, 129.195], ["M9", 458.600, 136.195], ["M9", 566.600, 122.195], ["M9", 566.600, 129.195], ["M9", 566.600, 136.195], ["M9", 5.000, 172.195], ["M9", 5.000, 179.195], ["M9", 5.000, 186.195], ["M9", 113.000, 172.195], ["M9", 113.000, 179.195], ["M9", 113.000, 186.195], ["M9", 221.000, 172.195], ["M9", 221.000, 179.195], ["M9", 221.000, 186.195], ["M9", 307.400, 172.195], ["M9", 307.400, 179.195], ["M9", 307.400, 186.195], ["M9", 415.400, 172.195], ["M9", 415.400, 179.195], ["M9", 415.400, 186.195], ["M9", 523.400, 172.195], ["M9", 523.400, 179.195], ["M9", 523.400, 186.195], ["M9", 69.800, 222.195], ["M9", 69.800, 229.195], ["M9", 69.800, 236.195], ["M9", 156.200, 222.195], ["M9", 156.200, 229.195], ["M9", 156.200, 236.195], ["M9", 264.200, 222.195], ["M9", 264.200, 229.195], ["M9", 264.200, 236.195], ["M9", 372.200, 222.195], ["M9", 372.200, 229.195], ["M9", 372.200, 236.195], ["M9", 458.600, 222.195], ["M9", 458.600, 229.195], ["M9", 458.600, 236.195], ["M9", 566.600, 222.195], ["M9", 566.600, 229.195], ["M9", 566.600, 236.195]]
