# EQUIVALENCE OF A CHANGED RTL COPY
EQUIV_MUTANT := tclsh tools/equiv_mutant.tcl
EQUIV_MUTANT_WALL_S := 600
# At 4 threads the aligner survivor's proof spent its search share without a
# relation on an idle machine (432 to 436 s, three runs), and passed only
# beside other jobs; at 8 threads it is proved in 14 s, run after run.
EQUIV_MUTANT_THREADS := 8
