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
# inputs are therefore timed. scan_en reaches registers of all three clocks and is timed from
# each like the chain inputs. test_mode reaches only the clk_core regional gates. The reset
# synchronizers have no bypass, so the resets stay released while the chains shift.
foreach clock_name {clk_core clk_ptp clk_cfg} {
  set scan_arrival [at_mean_arrival $clock_name]
  set_input_delay {*}$scan_arrival -max $scan_io_delay -add_delay [get_ports scan_en]
  set_input_delay {*}$scan_arrival -min 0 -add_delay [get_ports scan_en]
}
set scan_arrival [at_mean_arrival clk_core]
set_input_delay {*}$scan_arrival -max $scan_io_delay [get_ports test_mode]
set_input_delay {*}$scan_arrival -min 0 [get_ports test_mode]

# scan_en into clk_ptp and clk_cfg registers: timed from those clocks' own copies.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks {clk_ptp clk_cfg}]
# scan_en into clk_core and clk_cfg registers: timed from those clocks' own copies.
set_false_path -from [get_clocks clk_ptp] -through [get_ports scan_en] -to [get_clocks {clk_core clk_cfg}]
# scan_en into clk_core and clk_ptp registers: timed from those clocks' own copies.
set_false_path -from [get_clocks clk_cfg] -through [get_ports scan_en] -to [get_clocks {clk_core clk_ptp}]

source constraints/crossings.sdc
