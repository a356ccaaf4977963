# equivalence of a layout netlist with the RTL, four threads beside a sign-off run
EQUIV_RUN = $(ROOT)/tools/equivalence.sh threads=4 budget=3600
