release 1.0 (build/redondo_ppe/final/reports/timing.rpt)
scene       setup WNS    setup TNS   hold WNS     hold TNS   port registers
func_slow        28.6          0.0       24.4          0.0   -9.5  +41.2 ps
func_fast       281.0          0.0        6.3          0.0   -5.2  +24.9 ps
register clock slew at most 44.5 ps

release 1.1 (build/redondo_ppe/eco_final/reports/timing.rpt)
scene       setup WNS    setup TNS   hold WNS     hold TNS   port registers
func_slow        28.6          0.0       24.4          0.0   -9.5  +41.2 ps
func_fast       281.0          0.0        6.2          0.0   -5.2  +24.9 ps
register clock slew at most 44.5 ps
