# Sculpin-MCE partition boundary at 1111 ps

# The top's flop and the wire across the band take 800 ps of the 1076 ps that uncertainty
# leaves, and the partition keeps 276 ps.
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
