# Top-level cases of the 264-antenna station

$(TOP_SIM_BIN): tests/top/station.h
