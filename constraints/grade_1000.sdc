# 1.0 GHz grade

# Core clock period, ps
set ::core_period 1000
