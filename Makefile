# Vestry-TIE build

export FLOW_HOME ?= /opt/orfs/flow
STAGE = python3 flow/stage.py
STAGES = synth floorplan pdn place

.PHONY: all place layout channel top model bench bench-depths check-floorplan early signoff own-checks own-checks-eco check clean

all: place

# Flow stages, each rerun only when the content of its inputs changes
synth-channel:
	$(STAGE) vtie_channel synth
floorplan-channel: synth-channel
	$(STAGE) vtie_channel floorplan
pdn-channel: floorplan-channel
	$(STAGE) vtie_channel pdn
place-channel: pdn-channel
	$(STAGE) vtie_channel place
cts-channel: place-channel
	$(STAGE) vtie_channel cts
views-channel: cts-channel
	$(STAGE) vtie_channel views
route-channel: cts-channel
	$(STAGE) vtie_channel route
final-channel: route-channel
	$(STAGE) vtie_channel final
gds-channel: final-channel
	$(STAGE) vtie_channel gds
handoff-channel: final-channel
	$(STAGE) vtie_channel handoff

synth-top: views-channel
	$(STAGE) vtie_top synth
floorplan-top: synth-top views-channel
	$(STAGE) vtie_top floorplan
pdn-top: floorplan-top
	$(STAGE) vtie_top pdn
place-top: pdn-top handoff-channel
	$(STAGE) vtie_top place
cts-top: place-top
	$(STAGE) vtie_top cts
route-top: cts-top
	$(STAGE) vtie_top route
eco-top: route-top handoff-channel
	$(STAGE) vtie_top eco
final-top: eco-top
	$(STAGE) vtie_top final
gds-top: final-top gds-channel
	$(STAGE) vtie_top gds

# Functional ECO of the partition: the frozen sources with the patches of eco/ in build/eco, their synthesis,
# the patch on the routed partition, its views and GDS, and the top's frozen database moved onto the patched
# partition's abstract, its GDS merged with the patched partition's again
.PHONY: eco-sources eco-synth eco-channel eco-handoff eco-gds-top eco
eco-sources:
	bash eco/prepare.sh
eco-synth: eco-sources
	cd build/eco && $(STAGE) vtie_channel synth
eco-channel: eco-synth final-channel
	python3 eco/run_eco.py
eco-handoff: eco-channel
	cd build/eco && $(STAGE) vtie_channel handoff && $(STAGE) vtie_channel gds
eco-gds-top: eco-handoff gds-top
	mkdir -p build/eco/build/vtie_top
	for kind in def spef v; do \
	    cmp -s build/vtie_top/6_final.$$kind build/eco/build/vtie_top/6_final.$$kind || cp build/vtie_top/6_final.$$kind build/eco/build/vtie_top/; \
	done
	key=$$(cat build/vtie_top/6_final.odb build/eco/build/vtie_channel/handoff/merged/vtie_channel.lef eco/top_relink.tcl | sha256sum); \
	if [ "$$key" != "$$(cat build/eco/build/vtie_top/relink.sha256 2>/dev/null)" ] || [ ! -f build/eco/build/vtie_top/6_final.odb ]; then \
	    rm -f build/eco/build/vtie_top/relink.sha256; \
	    TOP_DB=build/vtie_top/6_final.odb ECO_BUILD=build/eco/build/vtie_top CHANNEL_VIEWS=build/eco/build/vtie_channel/handoff/merged \
	        openroad -no_init -no_splash -exit eco/top_relink.tcl > build/eco/build/vtie_top/relink.log 2>&1 && \
	    echo "$$key" > build/eco/build/vtie_top/relink.sha256; \
	fi
	grep top_relink: build/eco/build/vtie_top/relink.log
	cd build/eco && $(STAGE) vtie_top gds
eco: eco-handoff eco-gds-top

channel: place-channel
top: place-top
place: place-channel place-top
layout: gds-channel handoff-channel gds-top

# Reference model on its own cases
model:
	python3 -B -m model.selftest

# Top-level bench through the sign-off command, and the partition bench at the depth limits
bench:
	signoff run signoff/vtie_top.toml --only lock,design,bench
bench-depths:
	python3 tests/run_channel_bench.py

# Floorplan and scan targets of the placed levels
check-floorplan: place-channel place-top
	openroad -python -no_splash -exit scripts/check_floorplan.py vtie_channel build/vtie_channel/4_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py vtie_top build/vtie_top/4_place.odb

# Constraints and taps of every level before routing
early: place-channel synth-top
	signoff run signoff/vtie_channel.toml --early build/vtie_channel/4_place.odb
	signoff run signoff/vtie_top.toml --early build/vtie_top/1_synth.v -D views=views/merged

# Layout picture of the placed top for the README, drawn by KLayout from the DEF
LEFS = $(FLOW_HOME)/platforms/asap7/lef
runs/vtie_top_place.png: build/vtie_top/4_place.odb
	DATABASE=$< DEF=build/vtie_top/4_place.def openroad -no_splash -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=build/vtie_top/4_place.def -rd out=$@ -rd width=900 \
	    -rd lefs=$(LEFS)/asap7_tech_1x_201209.lef,$(LEFS)/asap7sc7p5t_28_L_1x_220121a.lef,$(LEFS)/asap7sc7p5t_28_R_1x_220121a.lef,$(LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef,$(LEFS)/fakeregfile_128x64.lef,$(LEFS)/fakeram_256x128.lef,build/vtie_channel/views/merged/vtie_channel.lef

# Whole sign-off: the frozen design at both levels, the patched partition and the top around it, and the
# project's own checks across the levels of the patched block. Each level's run starts as soon as its layout is
# built, so that with make -j the partitions' runs overlap the top's layout. The two top runs wait for the
# partitions' runs, because all four at once overran 48 GB and the kernel killed one; the two top runs
# together took up to 33 GB. A run that fails leaves its status and the others go on; the target fails at
# the end.
SIGNOFF_LEVELS = vtie_channel vtie_top vtie_channel_eco vtie_top_eco
.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff-vtie_channel: gds-channel
signoff-vtie_channel_eco: eco-handoff
signoff-vtie_top: gds-top | signoff-vtie_channel signoff-vtie_channel_eco
signoff-vtie_top_eco: eco-gds-top | signoff-vtie_channel signoff-vtie_channel_eco
$(addprefix signoff-,$(SIGNOFF_LEVELS)):
	mkdir -p build/signoff
	rm -f build/signoff/$(@:signoff-%=%).status
	signoff run signoff/$(@:signoff-%=%).toml; echo $$? > build/signoff/$(@:signoff-%=%).status

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    echo "signoff: $$level exit status $$(cat build/signoff/$$level.status)"; \
	    [ "$$(cat build/signoff/$$level.status)" = 0 ] || status=1; \
	done; \
	$(MAKE) own-checks-eco || status=1; \
	exit $$status

# Flat timing, clocks and Gray buses across levels, cell shares, scan shift and the four-state reset run
own-checks:
	status=0; \
	python3 scripts/flat_timing.py || status=1; \
	openroad -python -no_splash -exit scripts/cell_report.py || status=1; \
	python3 scripts/scan_flush.py build/signoff/vtie_channel/layout/final.v build/signoff/vtie_top/layout/final.v || status=1; \
	python3 scripts/four_state.py || status=1; \
	exit $$status

# The same checks on the patched block, from its sign-off runs and the patched sources
ECO_SIGNOFF = build/signoff/vtie_top_eco
ECO_CHANNEL = build/signoff/vtie_channel_eco
own-checks-eco:
	status=0; \
	python3 scripts/flat_timing.py --top-netlist $(ECO_SIGNOFF)/layout/final.v --channel-netlist $(ECO_CHANNEL)/layout/final.v \
	    --top-spef '$(ECO_SIGNOFF)/parasitics/{corner}.spef' --channel-spef '$(ECO_CHANNEL)/parasitics/{corner}.spef' \
	    --out build/flat_eco || status=1; \
	openroad -python -no_splash -exit scripts/cell_report.py --top $(ECO_SIGNOFF)/layout/final.odb \
	    --channel $(ECO_CHANNEL)/layout/final.odb || status=1; \
	python3 scripts/scan_flush.py $(ECO_CHANNEL)/layout/final.v $(ECO_SIGNOFF)/layout/final.v --build build/scan_flush_eco || status=1; \
	python3 build/eco/scripts/four_state.py || status=1; \
	exit $$status

# Layout picture of the routed partition
runs/vtie_channel_final.png: build/vtie_channel/6_final.def
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd out=$@ -rd width=600 \
	    -rd lefs=$(LEFS)/asap7_tech_1x_201209.lef,$(LEFS)/asap7sc7p5t_28_L_1x_220121a.lef,$(LEFS)/asap7sc7p5t_28_R_1x_220121a.lef,$(LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef

# Layout picture of the routed top, M3 to M7, with the partitions as their hand-off abstracts (KLayout reads
# a relative LEF path from the DEF's folder)
runs/vtie_top_final.png: build/vtie_top/6_final.def
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd out=$@ -rd width=900 -rd layers=M3,M4,M5,M6,M7 \
	    -rd lefs=$(LEFS)/asap7_tech_1x_201209.lef,$(LEFS)/asap7sc7p5t_28_L_1x_220121a.lef,$(LEFS)/asap7sc7p5t_28_R_1x_220121a.lef,$(LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef,$(LEFS)/fakeregfile_128x64.lef,$(LEFS)/fakeram_256x128.lef,$(CURDIR)/build/vtie_channel/handoff/vtie_channel.lef

# What every landing must pass
check:
	bash scripts/check.sh

clean:
	rm -rf build/vtie_channel build/vtie_top build/signoff

# Hand-off views of the block with the patched partition for chip integration, then the integrator's check of every
# view. HANDOFF_OUT moves the views written away from build/handoff.
.PHONY: handoff
handoff: eco
	HANDOFF_SOURCE=build/eco/build python3 flow/handoff.py
	openroad -no_init -no_splash -exit scripts/check_handoff.tcl

# Floorplan picture of the routed top: partitions, SRAMs, the top's cells by RTL unit and the pins by group
runs/vtie_top_floorplan.png: build/vtie_top/6_final.odb
	openroad -python -no_splash -exit scripts/floorplan_picture.py --odb $< --out $@
