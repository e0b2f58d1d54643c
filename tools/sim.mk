# Simulator behind the scan shift, four-state and RTL testbench checks

SIMULATOR := poppy
SIM_THREADS := 4
# The top's final netlist shifted in 299 s of the 300 s that the limit once gave, in run R23.
SIM_TIME_LIMIT ?= 1200

# Netlists run in four states from unknown registers, with the cells' functions and without their timing.
SIM_OPTIONS := --top tb --seed 1 -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call simulate,FILE_LIST,LOG,WORD): compiles and runs a generated testbench, which passes only on its own
# "WORD PASS" line and a clean exit
simulate = python3 checks/scan_shift/run_bench.py --word $(3) --log $(2) --time-limit $(SIM_TIME_LIMIT) -- \
               $(SIMULATOR) sim -f $(1) $(SIM_OPTIONS)

# $(call write_netlist,DATABASE,NETLIST,LOG,WORD): the netlist of a placed or routed database
write_netlist = mkdir -p $(dir $(2)) && DATABASE=$(1) NETLIST=$(2) \
                    $(LAYOUT) -threads $(SIM_THREADS) -exit checks/scan_shift/netlist.tcl > $(3) 2>&1 || \
                { tail -3 $(3); echo "FAIL setup: could not run: no netlist from $(1)"; echo "$(4) FAIL"; exit 1; }

# Testbenches of the RTL, with the kit's cell models in their file list and the timing checks of those models off
BENCH_TIME_LIMIT ?= 300
BENCH_OPTIONS := --seed 1 -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call simulate_bench,FILE_LIST,TOP,LOG,PLUSARGS): compiles and runs a testbench of the RTL, which passes only on
# its "BENCH PASS" line and a clean exit
simulate_bench = python3 checks/scan_shift/run_bench.py --word BENCH --log $(3) --time-limit $(BENCH_TIME_LIMIT) -- \
                     $(SIMULATOR) sim -f $(1) --top $(2) $(BENCH_OPTIONS) $(4)
