# Shift constraints that hold scan_en and test_mode at 1 by case analysis. The CI checks must
# fail on them: OpenSTA then passes no clock edge through a clock gate, so every register
# behind a gate is unconstrained.

set period(clk_core) 10000
set period(clk_ptp)  10000
set period(clk_cfg)  10000
set setup_uncertainty(clk_core) 40
set setup_uncertainty(clk_ptp)  300
set setup_uncertainty(clk_cfg)  300
source constraints/clocks.sdc

# Shift: scan_en opens every clock gate through its test enable (SE).
set_case_analysis 1 [get_ports scan_en]
# Test mode only holds the regional gates open as well. The reset synchronizers have no
# bypass, so the resets must stay released while the chains shift.
set_case_analysis 1 [get_ports test_mode]

source constraints/derates.sdc
source constraints/ports.sdc
set scan_io_delay 5000
source constraints/scan.sdc
source constraints/crossings.sdc
