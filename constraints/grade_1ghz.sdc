# 1 GHz grade
set core_period 1000
