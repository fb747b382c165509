# SYNTHESIS, LAYOUT, SIMULATION, EQUIVALENCE
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Every tool run is pinned to THREADS so that parallel jobs do not oversubscribe the machine.
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -no_splash -threads $(THREADS) -exit
EQUIV_RUN = tools/equivalence.sh
VIEWER_RUN = openroad -no_splash -threads $(THREADS) -exit

# Parasitics for the top's last ECO rounds. The layout tool's own extraction, with the same rules and
# cut resistances, read 46.9 fF on a long net where sign-off's read 49.6 fF (official run 11), so the
# extraction that sign-off runs stands in for this step.
EXTRACT_RUN = openroad -no_splash -threads $(THREADS) -exit

# Settings that only the layout tool takes, sourced by the flow's stage scripts of the same name.
LAYOUT_HOOKS = tools/hooks

# Cells that synthesis must not pick: weak cells the layout avoids, flops without a scan twin of the
# same pins (DFFHQx4 has Q, the scan flops have QN), falling-edge flops, latches and set/reset flops.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*

# Equivalence budget in seconds; a run that reaches it has no answer and fails.
EQUIV_BUDGET_S ?= 3600

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version
