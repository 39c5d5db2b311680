# Vestry-TIE build

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS ?= 8
STAGE = python3 flow/stage.py
STAGES = synth floorplan pdn place

.PHONY: all place channel top model bench bench-depths check-floorplan early check clean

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

synth-top:
	$(STAGE) vtie_top synth
floorplan-top: synth-top views-channel
	$(STAGE) vtie_top floorplan
pdn-top: floorplan-top
	$(STAGE) vtie_top pdn
place-top: pdn-top
	$(STAGE) vtie_top place

channel: place-channel
top: place-top
place: place-channel place-top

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
	signoff run signoff/vtie_top.toml --early build/vtie_top/1_synth.v

# Layout picture of the placed top for the README, drawn by KLayout from the DEF
LEFS = $(FLOW_HOME)/platforms/asap7/lef
runs/vtie_top_place.png: build/vtie_top/4_place.odb
	DATABASE=$< DEF=build/vtie_top/4_place.def openroad -no_splash -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=build/vtie_top/4_place.def -rd out=$@ -rd width=900 \
	    -rd lefs=$(LEFS)/asap7_tech_1x_201209.lef,$(LEFS)/asap7sc7p5t_28_L_1x_220121a.lef,$(LEFS)/asap7sc7p5t_28_R_1x_220121a.lef,$(LEFS)/asap7sc7p5t_28_SL_1x_220121a.lef,$(LEFS)/fakeregfile_128x64.lef,$(LEFS)/fakeram_256x128.lef,build/vtie_channel/views/vtie_channel.lef

# What every landing must pass
check:
	bash scripts/check.sh

clean:
	rm -rf build/vtie_channel build/vtie_top build/signoff
