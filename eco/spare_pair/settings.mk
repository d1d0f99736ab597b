# Drill of the ECO stage on the released top: two spare inverters in series in one data input
ECO_LEVEL := top
ECO_KIND := metal-only

# The drill changes no function, so it is judged on what a metal-only change can break: the
# frozen layout, equivalence with the RTL, routing, antennas and timing, and the bench for the
# goals that the limits set on it.
ECO_SIGNOFF_FLAGS ?= --only lock,bench,frozen,equiv,rtl,structure,placement,routing,antenna,parasitics,slack,electrical,goals,faults
