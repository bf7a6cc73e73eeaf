# READ
# The ECP5 primitive declarations come from the yosys share folder, so that
# slang sees their parameters.
read_slang --dir-prefix /usr/local/share/yosys/ --dir-prefix /usr/share/yosys/ -v ecp5/cells_bb.v -I rtl --top narni_top rtl/narni_pkg.sv rtl/*.sv

# SYNTHESIS
synth_ecp5 -top narni_top

# REPORTS AND NETLIST
tee -o build/synth/stat.txt stat
write_json build/synth/narni.json
