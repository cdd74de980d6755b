# flat timing and the placed views run in laypnr, which takes OpenROAD's Tcl
# and reads its own placed databases
TIMING_EXE ?= $(PNR_EXE) -exit -no_init -no_splash
export TIMING_EXE
