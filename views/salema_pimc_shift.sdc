# ============================================================
# salema_pimc_shift.sdc  Hand-off constraints, shift mode
# ============================================================
# Generated from constraints/shift.sdc by scripts/view_sdc.py (make views).
# Do not edit: make views-update refreshes the committed copy.

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
# The tester drives clk and pclk with one 100 MHz shift clock, so the two
# clocks share period and phase and are timed against each other.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 200 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8   [get_clocks {clk pclk}]

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# Every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------
# Ports by clock
# ------------------------------------------------------------
set core_inputs  [get_ports {rst_n tx_valid tx_i[*] tx_q[*] rx_in_valid rx_in_i[*] rx_in_q[*] scan_in[*]}]
set core_outputs [get_ports {rx_out_valid rx_out_i[*] rx_out_q[*] scan_out[*]}]
set apb_inputs   [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs  [get_ports {prdata[*] pready pslverr irq}]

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
# Port delays
# ------------------------------------------------------------
# Budgets count from the register of clk whose clock arrives nearest
# the mean arrival of clk in this layout.
set core_edge [list -clock clk -reference_pin [get_pins {g_cluster[1].u_cluster.live_mu[0]$_SDFFE_PP0P_/CLK}]]
# Budgets count from the register of pclk whose clock arrives nearest
# the mean arrival of pclk in this layout.
set apb_edge [list -clock pclk -reference_pin [get_pins {u_apb.prdata[0]$_SDFFE_PP0P_/CLK}]]

set_input_delay  {*}$core_edge -max 5000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs
set_input_delay  {*}$apb_edge  -max 5000 $apb_inputs
set_input_delay  {*}$apb_edge  -min 0    $apb_inputs
set_output_delay {*}$apb_edge  -max 5000 $apb_outputs
set_output_delay {*}$apb_edge  -min 0    $apb_outputs
