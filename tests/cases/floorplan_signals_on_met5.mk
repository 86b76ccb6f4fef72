# Bad on purpose: signals may route up to met5, which the plan keeps for the supply straps.
# scripts/check_floorplan.py fails its routing layers check when this file follows flow/layout.mk.
export MAX_ROUTING_LAYER := met5
