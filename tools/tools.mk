# tool names and the options every level shares
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD_VIEWER ?= openroad
POPPY ?= poppy
EQCHECK ?= eqcheck

# six threads leave room for a second level running beside this one
TOOL_THREADS ?= 6

# synthesis: tools/synth.tcl takes name=value words, lists in one quoted word
SYNTH_RUN = $(GATESYN) $(ROOT)/tools/synth.tcl threads=$(TOOL_THREADS)

# layout: the stock flow, driven through the layout tool
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) SKIP_REPORT_METRICS=1

# one layout tool session on a script, with the flow's environment
PNR_RUN = $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit

# pictures come from the open viewer, since the layout tool draws none
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD_VIEWER) -no_splash -exit
