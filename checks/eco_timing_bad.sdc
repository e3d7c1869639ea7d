# The bad input of make check-eco-timing-bad: the ECO's func constraints
# with 0.3 ns more hold uncertainty on every clock than the specification's
# least, which release 1.2's top does not meet (its worst hold is under
# 0.1 ns at fast). The ECO's closing check must stop on it.
source flow/sdc/weever_ddc_func.sdc
set_clock_uncertainty -hold 0.35 [all_clocks]
