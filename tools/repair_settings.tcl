# laypnr settings for the repair in the clock tree and routing stages

# repair_design also buffers nets into and over hardened blocks against crosstalk. No limit asks
# for that, since sign-off checks slew, capacitance and fanout but no noise, and on the top it
# took some 3,400 buffers on nets that broke no limit.
set_signoff_parts -noise_cures 0

# Hold repair also pads ends that already meet the margin, against coupling and variation that
# the constraints' hold uncertainty covers. With this option it mends only the ends that miss.
set hold_repair_options {-hold_missed_only}

# Setup repair by sizing, pin swaps and threshold swaps alone, for levels that size before they
# buffer (the moves by laypnr's own names)
set setup_sizing_options {-sequence size,swap,vt_swap}

# Ends that sizing leaves under the margin are then mended by the steps that change a few cells
# at a time. The full repair would resize and buffer the whole level for one near miss.
set setup_fallback_options {-few_cells}
