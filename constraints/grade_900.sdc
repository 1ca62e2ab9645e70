# 900 MHz grade

# Core clock period, ps
set ::core_period 1111
