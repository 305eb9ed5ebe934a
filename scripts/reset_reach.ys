hierarchy -check
proc
flatten

# FUNCTIONAL MODE
# The tied scan ports fold only once opt_clean has resolved their aliases.
opt_clean
opt_expr
opt_muxtree
opt_clean
opt_expr
opt_clean

# REGISTERS
# Read registers stay out of the memories, so that they keep their names. The drivers' names
# are saved before opt_dff, which renames the registers that it splits.
memory -nordff
tee -q -o drivers.txt select -list */$driver$*
opt_dff
opt_clean
write_json netlist.json
