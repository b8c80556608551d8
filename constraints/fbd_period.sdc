# 115 MHz speed grade
set functional_period 8.70
