# Faults planted in a copy of the abstract, each of which check_lef.py must report
# Box one row taller than the die
s/^  SIZE \([0-9.]*\) BY .*/  SIZE \1 BY 279.450 ;/
# RX pin on the wrong layer
/^  PIN rx_tdata\[0\]$/,/^  END rx_tdata\[0\]$/s/LAYER M[46] ;/LAYER M5 ;/
# West pin moved off the edge
/^  PIN apb_psel$/,/^  END apb_psel$/s/RECT 0\.000 /RECT 0.100 /
# Transmit port left out
/^  PIN txr_valid$/,/^  END txr_valid$/d
# Obstruction over the notch on M3
/^    LAYER M3 ;$/a\      RECT 300.000 200.000 310.000 210.000 ;
