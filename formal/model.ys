# Formal model for ABC, as SymbiYosys builds it for a design on one clock
# Flops without an initial value start at zero. Every flop of the design
# loads a free value at the first step (prepare.py), so that zero is never
# judged.
read_rtlil design_prepared.il
scc -select; simplemap; select -clear
memory_nordff
async2sync
dffunmap
opt_clean
formalff -setundef -clk2ff -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
delete */t:$print
formalff -assume
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff
simplemap
dffunmap
aigmap
opt_clean
stat
setundef -zero -init
write_aiger -I -B -zinit -no-startoffset -map model.aim -ywmap model.ywa model.aig
