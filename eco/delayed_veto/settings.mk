# Delayed veto on framing disagreement (CTRL[2]) of release 1.1, on the top's spares
ECO_LEVEL := top
ECO_KIND := metal-only

# The changed design is the RTL without TOF_RELEASE_1_0, which the base is built with.
ECO_SYNTH_DEFINES :=
ECO_DESIGN := designs/tof_top.json
