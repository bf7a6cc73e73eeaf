# READ
# scripts/synth_cells.v gives the parameter lists of library cells that the
# RTL instantiates with parameters; without it the overrides of the DP16KD
# blocks were dropped without a message.
# slang takes the ECP5 primitives from the yosys share folder so that it sees
# their parameters. The I/O buffer and register cells are kept as black boxes,
# and their bodies refer to TRELLIS_FF and TRELLIS_IO, which the library read
# supplies. That library has no parameter lists, hence the relaxed override
# check, which Verilator lint still enforces on the project's own modules.
read_verilog -lib -specify +/ecp5/cells_sim.v
read_slang -Wno-undefined-param-override -v scripts/synth_cells.v --dir-prefix /usr/local/share/yosys/ --dir-prefix /usr/share/yosys/ -v ecp5/cells_bb.v -v ecp5/cells_ff.vh -v ecp5/cells_io.vh --blackboxed-module FD1P3AX --blackboxed-module FD1P3AY --blackboxed-module FD1P3BX --blackboxed-module FD1P3DX --blackboxed-module FD1P3IX --blackboxed-module FD1P3JX --blackboxed-module FD1S3AX --blackboxed-module FD1S3AY --blackboxed-module FD1S3BX --blackboxed-module FD1S3DX --blackboxed-module FD1S3IX --blackboxed-module FD1S3JX --blackboxed-module IFS1P3BX --blackboxed-module IFS1P3DX --blackboxed-module IFS1P3IX --blackboxed-module IFS1P3JX --blackboxed-module OFS1P3BX --blackboxed-module OFS1P3DX --blackboxed-module OFS1P3IX --blackboxed-module OFS1P3JX --blackboxed-module IB --blackboxed-module IBPU --blackboxed-module IBPD --blackboxed-module OB --blackboxed-module OBZ --blackboxed-module OBZPU --blackboxed-module OBZPD --blackboxed-module OBCO --blackboxed-module BB --blackboxed-module BBPU --blackboxed-module BBPD --blackboxed-module ILVDS --blackboxed-module OLVDS -I rtl --top narni_top rtl/narni_pkg.sv rtl/*.sv

# SYNCHRONIZERS
# Each synchronizer flip-flop is kept on its own. Merged as equivalent, one
# reset synchronizer drove the crossings of both SRAM banks across the die.
proc
setattr -set keep 1 w:*sync_stages* %ci1 c:* %i

# RESET, READY AND SLOT COPIES
# The per-unit copies of a domain reset, of the SRAM ready and of the local
# slot are equal flip-flops, which would otherwise merge back into one. Only
# the cells driving them are kept.
setattr -set keep 1 w:*reset_copy* %ci1:+[Q] c:* %i
setattr -set keep 1 w:*ready_copy* %ci1:+[Q] c:* %i
setattr -set keep 1 w:*local_slot_copy* %ci1:+[Q] c:* %i

# SYNTHESIS
synth_ecp5 -top narni_top -nowidelut

# REPORTS AND NETLIST
tee -o build/synth/stat.txt stat
write_json build/synth/narni.json
