include $(dir $(lastword $(MAKEFILE_LIST)))config_v2_1.mk

# PLACEMENT
# The converter pins leave a 30.6 um gap for the clock and reset pins, so a
# pin register in the gap can stand 15.3 um from the nearest data pin along
# the edge. A 30 um deep region lets its centre reach 36 um into the die, and
# one stood 50.8 um from its pins against 50 in a placement of release 2.2.
# At 25 um the worst case is 46.6 um.
export ADC_REGION_DEPTH = 25
