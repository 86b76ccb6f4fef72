#!/bin/sh
# Bad on purpose: the placed design has no clock tree yet, so each clock mux drives its registers and macro
# pins over one estimated net (insertion about 58 ns on clk_sys at ss_100C_1v60). scripts/clock_report.py must
# fail every clock at every corner on it.
exec make check-clocks CHECK_DEF=build/frcc/layout/5_placed.def CHECK_SPEF=
