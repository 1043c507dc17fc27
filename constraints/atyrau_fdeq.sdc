# read from a mode file, which sets scan_mode and the case analysis first

# clocks; a speed grade's mode files set its own core period first
if {![info exists core_period]} {
    set core_period 7.5
}
if {$scan_mode} {
    create_clock -name clk -period 50.0 [get_ports clk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name sym_clk -period 92.9 [get_ports sym_clk]
    create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

    # the forwarded clock is defined at its port, behind the output pad, since the clock tree
    # builder fails on a generated clock at the divider's own output
    create_generated_clock -name llr_clk -source [get_ports clk] -divide_by 8 [get_ports llr_clk]
}
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# port budgets count from the clock's edge at its pin, so the insertion delay of each tree is the chip's
# share of the budget; the flow repairs hold into the input registers against it
if {$scan_mode} {
    # tester, every port against the test clock
    set data_inputs [all_inputs -no_clocks]
    set_input_delay -clock clk -min 0.0 $data_inputs
    set_input_delay -clock clk -max 10.0 $data_inputs
    set_output_delay -clock clk -min 0.0 [all_outputs]
    set_output_delay -clock clk -max 10.0 [all_outputs]
    return
}

# symbol input, I with valid and sync after the rising edge and Q after the falling edge
set symbol_controls [get_ports {sym_valid sym_sync}]
set symbol_data [get_ports {sym_data[*]}]
set_input_delay -clock sym_clk -min 2.0 $symbol_controls
set_input_delay -clock sym_clk -max 18.0 $symbol_controls
set_input_delay -clock sym_clk -min 2.0 $symbol_data
set_input_delay -clock sym_clk -max 18.0 $symbol_data
set_input_delay -clock sym_clk -clock_fall -add_delay -min 2.0 $symbol_data
set_input_delay -clock sym_clk -clock_fall -add_delay -max 18.0 $symbol_data

# spi in mode 0, sampled on the rising edge
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_csn}]
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_mosi spi_csn}]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]

# llr output against the forwarded clock
set llr_outputs [get_ports {llr_valid llr_data[*]}]
set_output_delay -clock llr_clk -min 0.0 $llr_outputs
set_output_delay -clock llr_clk -max 27.0 $llr_outputs

# llr_valid and llr_data change only on the core edge that raises llr_clk, as the top-level
# testbench asserts, so they are launched one llr_clk period before the edge that samples them
set_multicycle_path -setup -start 8 -from [get_clocks clk] -to $llr_outputs
set_multicycle_path -hold -start 7 -from [get_clocks clk] -to $llr_outputs

# scan ports, idle in this mode
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -max 10.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -max 10.0 [get_ports {scan_out[*]}]

# the flops ignore their scan data while scan_en is low, but the timer still checks it against
# every clock that a chain passes; the scan modes time these inputs at the tester's rate
set_max_delay 20.0 -from [get_ports {scan_in[*]}]

# the chip reset is asserted asynchronously and released through the synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# irq is a level for the host's interrupt input, which samples it asynchronously
set_max_delay 15.0 -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# crossings between the pad clocks go through synchronizers and held words; a bound of one
# core period keeps each word's bits within a cycle of each other
foreach {from to} {sym_clk clk clk sym_clk spi_sck clk clk spi_sck} {
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
