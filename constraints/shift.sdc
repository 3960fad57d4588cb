# Scan shift mode: 100 MHz on every clock, all clock gates open

set period(clk_core) 10000
set period(clk_ptp)  10000
set period(clk_cfg)  10000
set setup_uncertainty(clk_core) 40
set setup_uncertainty(clk_ptp)  300
set setup_uncertainty(clk_cfg)  300
source constraints/clocks.sdc

source constraints/derates.sdc
source constraints/ports.sdc
set scan_io_delay 5000
source constraints/scan.sdc

# Shift: scan_en and test_mode are high and open every clock gate through its test enable.
# They get no case value, because OpenSTA passes no clock edge through a gate whose test
# enable is held at 1, which would leave every register behind a gate unclocked. Both flop
# inputs are therefore timed. test_mode reaches only the clk_core regional gates and is
# timed like the chain inputs. scan_en also reaches the clk_ptp and clk_cfg chains, where a
# crossing takes at most one clk_core period, so its budget is 0.2 ns: it is steady long
# before the chains shift. The reset synchronizers have no bypass, so the resets stay
# released while the chains shift.
set scan_arrival [at_mean_arrival clk_core]
set_input_delay {*}$scan_arrival -max $scan_io_delay [get_ports test_mode]
set_input_delay {*}$scan_arrival -min 0 [get_ports test_mode]
set_input_delay {*}$scan_arrival -max 200 [get_ports scan_en]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_en]

# scan_en into clk_ptp and clk_cfg registers: steady while the chains shift, bounded to one
# clk_core period like every crossing.
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {clk_ptp clk_cfg}]

source constraints/crossings.sdc
