# ORU netlist flattening after per-unit mapping
#
# Synthesis maps each unit named in SYNTH_KEEP_MODULES in a mapping run of its
# own, and this script joins the mapped units into one flat netlist with the
# same "." separator as flat synthesis, so that registers keep the names that
# the flow scripts, the revision B ECO and the sign-off configuration use.

yosys -import

foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
}
read_verilog -sv $::env(FLATTEN_IN)
hierarchy -check -top $::env(DESIGN_NAME)
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $::env(FLATTEN_STAT) stat {*}[concat {*}[lmap lib $::env(LIB_FILES) {list -liberty $lib}]]
check -assert

# Drop the source attributes, which name the build folder, so that the netlist
# is the same wherever it is built.
setattr -unset src
setattr -mod -unset src
write_verilog -nohex -nodec $::env(FLATTEN_OUT)
