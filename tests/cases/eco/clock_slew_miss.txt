eco: measured mode=func corner=slow_1p08V_125C setup=0.0211 tns=0.0000 hold=0.0512 slew=0 capacitance=0 fanout=0 clock_slew=5
eco: measured mode=func corner=typ_1p20V_25C setup=2.1034 tns=0.0000 hold=0.0533 slew=0 capacitance=0 fanout=0 clock_slew=0
eco: measured mode=func corner=fast_1p32V_m40C setup=2.6120 tns=0.0000 hold=0.0301 slew=0 capacitance=0 fanout=0 clock_slew=0
eco: measured mode=shift corner=slow_1p08V_125C setup=4.2640 tns=0.0000 hold=0.0502 slew=0 capacitance=0 fanout=0 clock_slew=0
eco: measured mode=shift corner=typ_1p20V_25C setup=5.2839 tns=0.0000 hold=0.0611 slew=0 capacitance=0 fanout=0 clock_slew=0
eco: measured mode=shift corner=fast_1p32V_m40C setup=5.8601 tns=0.0000 hold=0.0420 slew=0 capacitance=0 fanout=0 clock_slew=0
