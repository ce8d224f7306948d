# Scan shift check tools

# write the placed netlist from the DEF
SCAN_NETLIST_TOOL = $(OPENROAD) -exit -no_init

# Four states, the kit's cell models without timing, one thread. The file
# list comes last.
SCAN_SIM = poppy sim --threads 1 --build-threads 2 --timescale 1ns/1ps -nospecify --seed 1 --top tb_scan_shift -f
