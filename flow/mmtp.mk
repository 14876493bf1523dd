.PHONY: mmtp-floorplan mmtp-pdn mmtp-place mmtp-images mmtp-utilization check-floorplan

# MMTP AFTER SYNTHESIS
# The top's floorplan and placement read the partition's abstract and the slow
# view of the placed partition.
MMTP_PARTITION := build/gapfit/gapfit.lef build/gapfit/plan/gapfit_ss_100C_1v60.lib

flow/pins_south.txt: scripts/pin_order.py rtl/mmtp_pkg.sv
	python3 scripts/pin_order.py

build/mmtp/2_floorplan.stamp: build/mmtp/1_synth.v flow/pins_south.txt $(MMTP_PARTITION) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) flow/mmtp_floorplan.tcl $(FLOW_COMMON))

build/mmtp/2_floorplan.odb: build/mmtp/2_floorplan.stamp
	LEVEL=mmtp $(OPENROAD) -log build/mmtp/2_floorplan.log flow/mmtp_floorplan.tcl > /dev/null
	@grep FLW- build/mmtp/2_floorplan.log

build/mmtp/3_pdn.stamp: build/mmtp/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/mmtp_pdn.tcl $(FLOW_COMMON))

build/mmtp/3_pdn.odb: build/mmtp/3_pdn.stamp
	LEVEL=mmtp $(OPENROAD) -log build/mmtp/3_pdn.log flow/mmtp_pdn.tcl > /dev/null

# After the shared placement script, the port registers that the placer drew
# away from the south edge go back to the band (flow/port_registers.tcl).
build/mmtp/4_place.stamp: build/mmtp/3_pdn.odb $(MMTP_PARTITION) FORCE
	$(call stamp,$@,$(filter-out FORCE,$^) flow/place.tcl flow/port_registers.tcl flow/port_clock.tcl constraints/mmtp_func.sdc $(FLOW_COMMON))

build/mmtp/4_place.odb: build/mmtp/4_place.stamp
	LEVEL=mmtp $(OPENROAD) -log build/mmtp/4_place.log flow/place.tcl > /dev/null
	LEVEL=mmtp $(OPENROAD) -log build/mmtp/4_place_ports.log flow/port_registers.tcl > /dev/null
	@grep -E '^place:' build/mmtp/4_place_ports.log
	@sed -n '/^wns/,/^tns/p' build/mmtp/4_place_timing.rpt

# PICTURES
# save_image runs headless here. Supplies, rows and taps are hidden so that
# the macros, the keep-outs and the placed cells show.
MMTP_IMAGE_OPTIONS := -width 2400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Rows/unithd false} -display_option {Instances/Physical/Welltap false} \
  -display_option {Blockages/Placement true}

build/mmtp/%.png: build/mmtp/%.odb
	echo 'read_db $<' > build/mmtp/$*_image.tcl
	echo 'save_image $(MMTP_IMAGE_OPTIONS) $@' >> build/mmtp/$*_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log build/mmtp/$*_image.log build/mmtp/$*_image.tcl > /dev/null

mmtp-floorplan: build/mmtp/2_floorplan.odb
mmtp-pdn: build/mmtp/3_pdn.odb
mmtp-place: build/mmtp/4_place.odb
mmtp-images: build/mmtp/2_floorplan.png build/mmtp/4_place.png

# FLOORPLAN CHECKS
# Chains are stitched in a later stage, so until then each level's chain check
# is reported as not checked.
FLOORPLAN_DATABASES := build/gapfit/4_place.odb build/mmtp/4_place.odb

mmtp-utilization: build/mmtp/4_place.odb
	openroad -python scripts/utilization.py $<

check-floorplan: $(FLOORPLAN_DATABASES)
	status=0; \
	for database in $^; do \
	  openroad -python scripts/check_floorplan.py $$database --chains-not-stitched || status=1; \
	done; \
	exit $$status
