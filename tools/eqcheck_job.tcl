# ----------------------------------------------------------------------------
# eqcheck_job.tcl -- job file of the netlist-against-RTL proof
# ----------------------------------------------------------------------------
# Run as: tclsh tools/eqcheck_job.tcl BUDGET_S THREADS

lassign $argv budget threads
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings kit.tcl]

set quoted [lmap lib $slow_libs { format "'%s'" $lib }]

# Both clocks are listed. With two clocks the pulse rule is off, so glitches
# and crossings are left to the timing and crossing checks. Scan is held off,
# as the RTL has no scan, and the scan outputs are taken off both designs.
puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$design_top'"
puts "verilog_design2_top: '$design_top'"
puts "liberty_files: \[[join $quoted {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['clk', 'aclk'\]"
puts "control_rule: off"
puts "constants: {scan_en: 0}"
puts "hints: \['in/stages'\]"
puts "budget_wall_s: $budget"
puts "threads: $threads"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
