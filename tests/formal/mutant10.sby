[tasks]
proof
bad

[options]
mode prove
timeout 900
proof: depth 3
bad: depth 10

[engines]
smtbmc yices

[script]
read_verilog -formal read_path_scan_rule.v
read_slang --ignore-assertions --top read_path -G COPY=0 ra_pkg.sv original/ra_read_buffer.sv ra_regfile_128x64.sv fakeregfile_128x64.sv original/ra_read_return.sv ra_fabric_port.sv ra_skid_buffer.sv read_path.sv
hierarchy -top read_path
proc
flatten
memory -nordff
rename read_path original
design -stash original

read_verilog -formal read_path_scan_rule.v
read_slang --ignore-assertions --top read_path -G COPY=1 ra_pkg.sv mutant/ra_read_buffer.sv ra_regfile_128x64.sv fakeregfile_128x64.sv mutant/ra_read_return.sv ra_fabric_port.sv ra_skid_buffer.sv read_path.sv
hierarchy -top read_path
proc
flatten
memory -nordff
rename read_path mutant
design -stash mutant

design -copy-from original -as original original
design -copy-from mutant -as mutant mutant
expose -dff -shared original/w:* original/w:*.u_macro.rdata_out %d mutant/w:* mutant/w:*.u_macro.rdata_out %d %u
select -assert-count 16 w:*.u_macro.rdata_out
select -assert-none t:*dff* t:*ff t:*dlatch* %u %u t:$dff %d
select -assert-none t:$dff %x:+[Q] t:$dff %d w:*.u_macro.rdata_out %d o:* %d
setundef -undriven -zero -init original mutant
miter -equiv -flatten -make_assert original mutant miter
hierarchy -top miter

[files]
../../rtl/ra_pkg.sv
../../rtl/ra_regfile_128x64.sv
../../rtl/ra_fabric_port.sv
../../rtl/ra_skid_buffer.sv
fakeregfile_128x64.sv
read_path.sv
read_path_scan_rule.v
original/ra_read_buffer.sv ../../rtl/ra_read_buffer.sv
mutant/ra_read_buffer.sv ../../build/formal/mutant10/rtl/ra_read_buffer.sv
proof:
original/ra_read_return.sv ../../rtl/ra_read_return.sv
mutant/ra_read_return.sv ../../rtl/ra_read_return.sv
bad:
original/ra_read_return.sv ../../build/formal/late_push/rtl/ra_read_return.sv
mutant/ra_read_return.sv ../../build/formal/late_push/rtl/ra_read_return.sv
--
