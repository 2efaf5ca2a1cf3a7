# REFERENCE FORM
read_slang --top sbr_fill_lane @ROOT@/formal/icg_model.sv @GOLD@/sbr_pkg.sv @GOLD@/sbr_clock_gate.sv @GOLD@/sbr_journal_match.sv @GOLD@/sbr_fill_lane.sv
chformal -remove
hierarchy -top sbr_fill_lane
proc
flatten
async2sync
opt_clean
rename sbr_fill_lane gold
design -stash gold

# PATCHED FORM
read_slang --top sbr_fill_lane @ROOT@/formal/icg_model.sv @GATE@/sbr_pkg.sv @GATE@/sbr_clock_gate.sv @GATE@/sbr_journal_match.sv @GATE@/sbr_fill_lane.sv
chformal -remove
hierarchy -top sbr_fill_lane
proc
flatten
async2sync
opt_clean
rename sbr_fill_lane gate
design -copy-from gold -as gold gold

# EQUIVALENCE
# Signals of the same name are matched, registers and the clock gates' latches among them, so each matched
# signal is proved over its logic back to the matched signals before it.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
