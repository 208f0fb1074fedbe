# Tool commands

# Synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# Place and route, run as OPENROAD_EXE by the ORFS scripts
PNR_EXE = /usr/local/bin/laypnr

# Equivalence check of a layout netlist against the RTL
EQUIV_RUN = tools/eqcheck.sh

# Pictures of a layout
VIEW_EXE = openroad
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -no_splash -exit

# Sign-off
SIGNOFF_RUN = signoff run
