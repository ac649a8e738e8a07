# SYNTHESIS, LAYOUT AND PICTURES
# Every tool is pinned to its thread count. Placement may take more than the other steps.
THREADS ?= 4
PLACE_THREADS ?= 8
BACKEND_THREADS ?= 8

SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
synthesize = THREADS=$(THREADS) $(SYNTHESIS) $(SYNTHESIS_SCRIPT)
# The synthesis log's summary line: cells, registers, area and the estimated slack.
SYNTHESIS_SUMMARY = FLOW-040

LAYOUT = laypnr
layout = $(LAYOUT) -no_init -no_splash -exit -threads
export LAYOUT_OPTIONS = tools/layout_options.tcl
# The router's messages for gcell edges with more wires than free tracks.
ROUTE_OVERFLOW = GRT-901[46]
ROUTE_OVERFLOW_COUNT = GRT-901[46]\] ([0-9]+) gcell edges

# The router writes no picture, so the open timer's session draws it. Fewer colours keep the
# PNG small.
VIEWER = openroad
view = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit -threads $(THREADS)
STREAM = klayout
IMAGE = convert
shrink_image = $(IMAGE) $(1) -colors 32 -define png:exclude-chunks=date,time -set comment "$(3)" $(2)

SIGNOFF = signoff

# CORRELATION WITH SIGN-OFF
# The router's timer reads the flow's extraction, and the open timer, which sign-off runs, reads
# sign-off's parasitics.
router_timer = $(layout) $(THREADS)
open_timer = $(VIEWER) -no_init -no_splash -exit -threads 1
