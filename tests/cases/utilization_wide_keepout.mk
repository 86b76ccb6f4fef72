# Bad on purpose: the macro keep-out is widened from 10 to 20 um, so the placed cells stand on less free core
# and the utilization rises above 45.5 %. scripts/utilization.py must fail when this file follows flow/layout.mk.
export MACRO_PLACE_HALO := 20 20
