# ============================================================
# func.sdc  Functional mode constraints for salema_pimc
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
create_clock -name clk  -period 813.8 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25  [get_clocks clk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks {clk pclk}]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# Shift is a mode of its own, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------
set tx_inputs    [get_ports {tx_valid tx_i[*] tx_q[*]}]
set rx_inputs    [get_ports {rx_in_valid rx_in_i[*] rx_in_q[*]}]
set rx_outputs   [get_ports {rx_out_valid rx_out_i[*] rx_out_q[*]}]
set apb_inputs   [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs  [get_ports {prdata[*] pready pslverr irq}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set resets       [get_ports {rst_n presetn}]

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [concat $tx_inputs $rx_inputs $apb_inputs $scan_inputs $resets [get_ports scan_en]]
set_load 10 [all_outputs]

# ------------------------------------------------------------
# Derates
# ------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set_input_delay  {*}$core_edge -max 365 $tx_inputs
set_input_delay  {*}$core_edge -min 0   $tx_inputs
set_input_delay  {*}$core_edge -max 325 $rx_inputs
set_input_delay  {*}$core_edge -min 0   $rx_inputs
set_output_delay {*}$core_edge -max 325 $rx_outputs
set_output_delay {*}$core_edge -min 0   $rx_outputs

# ------------------------------------------------------------
# APB clock ports
# ------------------------------------------------------------
set apb_edge [at_mean_arrival pclk]

set_input_delay  {*}$apb_edge -max 5000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------
set_input_delay  {*}$core_edge -max 5000 $scan_inputs
set_input_delay  {*}$core_edge -min 0    $scan_inputs
set_output_delay {*}$core_edge -max 5000 $scan_outputs
set_output_delay {*}$core_edge -min 0    $scan_outputs

# The chains carry no data while scan_en is low, and the shift mode times them.
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------
# rst_n is asynchronous and enters the core only through pimc_reset_sync, so
# only its wire to the first stage is bounded, to one core period.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and enters the APB side only through pimc_reset_sync,
# so only its wire to the first stage is bounded, to one APB period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------
# APB to core: the four-phase request with its held address and write data.
# The core reads the held words only after the request has passed its
# two-stage synchronizer, so one core period bounds the skew between them.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB: the acknowledge with its held read data, the core-in-reset
# flag and the interrupt status, each into a synchronizer or held until one
# has passed. One core period keeps them as tight as the other direction.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
