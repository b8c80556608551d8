# 130 MHz speed grade
set functional_period 7.69
