# long-life grade: 5% on-chip variation plus 8% end-of-life ageing on the late side.
# no object is named, so every cell takes it, the SRAMs and the clock tree included.
set_timing_derate -late -cell_delay 1.13
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
