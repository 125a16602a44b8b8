# each takes the top module name next, then -f FILE and plusargs
SIM_GATES = $(SIM) -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --top
SIM_RTL = $(SIM) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --top
