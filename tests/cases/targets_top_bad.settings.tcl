# Top settings with the signal layers one above M7
set macro_halo 2.0
set signal_layers M2-M8
set clock_layers M4-M7
