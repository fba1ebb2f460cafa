# ============================================================
# salema_pimc_func.sdc  Hand-off constraints, func mode
# ============================================================
# Generated from constraints/func.sdc by scripts/view_sdc.py (make views).
# Do not edit: make views-update refreshes the committed copy.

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
# Port drivers are left to the chip, so that no arc of the
# timing models counts one.
set_load 10 [all_outputs]

# ------------------------------------------------------------
# Derates
# ------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate, on
# its delays and on its setup and hold values alike. The timer scales a
# hold value by the early derate, so a larger hold needs an early factor
# above one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------
# Budgets count from the register of clk whose clock arrives nearest
# the mean arrival of clk in this layout.
set core_edge [list -clock clk -reference_pin [get_pins {g_cluster[1].u_cluster.live_mu[0]$_SDFFE_PP0P_/CLK}]]

set_input_delay  {*}$core_edge -max 365 $tx_inputs
set_input_delay  {*}$core_edge -min 0   $tx_inputs
set_input_delay  {*}$core_edge -max 325 $rx_inputs
set_input_delay  {*}$core_edge -min 0   $rx_inputs
set_output_delay {*}$core_edge -max 325 $rx_outputs
set_output_delay {*}$core_edge -min 0   $rx_outputs

# ------------------------------------------------------------
# APB clock ports
# ------------------------------------------------------------
# Budgets count from the register of pclk whose clock arrives nearest
# the mean arrival of pclk in this layout.
set apb_edge [list -clock pclk -reference_pin [get_pins {u_apb.prdata[0]$_SDFFE_PP0P_/CLK}]]

set_input_delay  {*}$apb_edge -max 5000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------
# The chains carry no data while scan_en is low, and the shift mode times
# them: their inputs are held low here, and their outputs are not timed.
set_case_analysis 0 $scan_inputs
set_output_delay {*}$core_edge -max 5000 $scan_outputs
set_output_delay {*}$core_edge -min 0    $scan_outputs
set_false_path -to $scan_outputs

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------
# The resets are asynchronous and enter their domains only through
# pimc_reset_sync. Each is launched at its clock's edge, so that the timer
# follows it, and the bound of one period on its wire to the first stage
# replaces the clock relation.
set_input_delay  {*}$core_edge 0 [get_ports rst_n]
set_input_delay  {*}$apb_edge  0 [get_ports presetn]

# rst_n is asynchronous to clk: bounded to one core period, no hold check.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk: bounded to one APB period, no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------
# APB to core: the four-phase request (u_apb.req into u_regs.u_req_sync) and
# the address, data and strobes that u_apb holds while it is high. The core
# takes the held words only after the request has passed both stages, so one
# core period bounds the skew between them.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB: the acknowledge (into u_apb.u_ack_sync) with the answer that
# u_regs holds while it is high, the core-in-reset flag (into
# u_core_reset_sync) and the interrupt status (into u_irq_sync). One core
# period keeps them as tight as the other direction.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
