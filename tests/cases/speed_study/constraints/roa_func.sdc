# Functional mode, without the register clock's period

set core_period 13.333
set link_period 33.333
