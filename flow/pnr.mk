# Floorplan, power grid and placement of both levels

NUM_THREADS := 8
PNR_OPENROAD = openroad -threads $(NUM_THREADS) -no_init -no_splash -exit
PNR_COMMON := flow/pnr_common.tcl
CLUSTER_DIR := build/corr_cluster
TOP_DIR := build/spadefish_corr

.PHONY: floorplan pdn place abstract check-floorplan images final-images
.PHONY: floorplan-cluster pdn-cluster place-cluster check-floorplan-cluster
.PHONY: floorplan-top pdn-top place-top check-floorplan-top

floorplan: floorplan-cluster floorplan-top
pdn: pdn-cluster pdn-top
place: place-cluster place-top
check-floorplan: check-floorplan-cluster check-floorplan-top

floorplan-cluster: $(CLUSTER_DIR)/2_floorplan.odb
pdn-cluster: $(CLUSTER_DIR)/2_pdn.odb
place-cluster: $(CLUSTER_DIR)/3_place.odb
abstract: $(CLUSTER_DIR)/corr_cluster.lef $(CLUSTER_DIR)/corr_cluster.lib
floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top: $(TOP_DIR)/2_pdn.odb
place-top: $(TOP_DIR)/3_place.odb

# Run one stage of one level: $(call pnr_stage,level,script,log[,environment])
define pnr_stage
	@start=$$(date +%s); \
	PNR_LEVEL=$(1) $(4) $(PNR_OPENROAD) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }; \
	echo "$(notdir $(basename $(3))).odb: $$(( $$(date +%s) - start )) s" >> $(dir $(3))stage_times.txt
	@grep -h '^floorplan:\|^before placement:\|^after placement:\|^placement:\|^note:' $(3) || true
endef

# corr_cluster
$(CLUSTER_DIR)/2_floorplan.odb: $(CLUSTER_DIR)/1_synth.v $(call stamp,flow/corr_cluster_floorplan.tcl) $(call stamp,$(PNR_COMMON)) $(call stamp,$(wildcard flow/corr_cluster.func.sdc))
	$(call pnr_stage,corr_cluster,flow/corr_cluster_floorplan.tcl,$(CLUSTER_DIR)/2_floorplan.log)

$(CLUSTER_DIR)/2_pdn.odb: $(CLUSTER_DIR)/2_floorplan.odb $(call stamp,flow/corr_cluster_pdn.tcl) $(call stamp,$(PNR_COMMON))
	$(call pnr_stage,corr_cluster,flow/corr_cluster_pdn.tcl,$(CLUSTER_DIR)/2_pdn.log)

$(CLUSTER_DIR)/3_place_gp.odb: $(CLUSTER_DIR)/2_pdn.odb $(call stamp,flow/place_gp.tcl) $(call stamp,$(PNR_COMMON))
	$(call pnr_stage,corr_cluster,flow/place_gp.tcl,$(CLUSTER_DIR)/3_place_gp.log)

$(CLUSTER_DIR)/3_place.odb: $(CLUSTER_DIR)/3_place_gp.odb $(call stamp,flow/place.tcl) $(call stamp,flow/scan_stitch.tcl) $(call stamp,flow/mirror.tcl) $(call stamp,$(PNR_COMMON))
	$(call pnr_stage,corr_cluster,flow/place.tcl,$(CLUSTER_DIR)/3_place.log)

# The abstract and the timing view of the placed block, written together
$(CLUSTER_DIR)/corr_cluster.lef $(CLUSTER_DIR)/corr_cluster.lib &: $(CLUSTER_DIR)/3_place.odb $(call stamp,flow/abstract.tcl) $(call stamp,$(PNR_COMMON))
	$(call pnr_stage,corr_cluster,flow/abstract.tcl,$(CLUSTER_DIR)/abstract.log)
	@test -s $(CLUSTER_DIR)/corr_cluster.lib || { echo "error: flow/abstract.tcl wrote no $(CLUSTER_DIR)/corr_cluster.lib"; exit 1; }

# The placement stage writes its scan chain report beside its database
$(CLUSTER_DIR)/scan_chains.txt: $(CLUSTER_DIR)/3_place.odb ;
$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/3_place.odb ;

# spadefish_corr, with the cluster as a block. The floorplan and placement
# rest on the cluster's early views, written from its clock tree stage, so
# that they run while the cluster is routed. The abstract is the same as the
# final one, which the bank's tree stage checks; the early slow Liberty only
# steers the timing-driven placement. Its clock insertion lies about 25 ps
# later than the routed block's, so the tree and every later stage take the
# final views.
EARLY_CLUSTER_DIR := $(CLUSTER_DIR)/early
EARLY_CLUSTER_VIEWS := $(EARLY_CLUSTER_DIR)/corr_cluster_final.lef $(EARLY_CLUSTER_DIR)/corr_cluster_slow.lib
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(EARLY_CLUSTER_VIEWS) $(call stamp,flow/spadefish_corr_floorplan.tcl) $(call stamp,$(PNR_COMMON)) $(call stamp,$(wildcard flow/spadefish_corr.func.sdc))
	$(call pnr_stage,spadefish_corr,flow/spadefish_corr_floorplan.tcl,$(TOP_DIR)/2_floorplan.log,PNR_CLUSTER_DIR=$(EARLY_CLUSTER_DIR))

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_floorplan.odb $(call stamp,flow/spadefish_corr_pdn.tcl) $(call stamp,$(PNR_COMMON))
	$(call pnr_stage,spadefish_corr,flow/spadefish_corr_pdn.tcl,$(TOP_DIR)/2_pdn.log,PNR_CLUSTER_DIR=$(EARLY_CLUSTER_DIR))

$(TOP_DIR)/3_place_gp.odb: $(TOP_DIR)/2_pdn.odb $(call stamp,flow/place_gp.tcl) $(call stamp,$(PNR_COMMON))
	$(call pnr_stage,spadefish_corr,flow/place_gp.tcl,$(TOP_DIR)/3_place_gp.log,PNR_CLUSTER_DIR=$(EARLY_CLUSTER_DIR))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place_gp.odb $(call stamp,flow/place.tcl) $(call stamp,flow/scan_stitch.tcl) $(call stamp,flow/mirror.tcl) $(call stamp,$(PNR_COMMON))
	$(call pnr_stage,spadefish_corr,flow/place.tcl,$(TOP_DIR)/3_place.log,PNR_CLUSTER_DIR=$(EARLY_CLUSTER_DIR))

# The cluster's early views, from its clock tree stage on placement
# estimates: the abstract, and the slow Liberty with its clock insertion
$(EARLY_CLUSTER_DIR)/corr_cluster_final.lef: $(CLUSTER_DIR)/4_cts.odb $(call stamp,flow/views.tcl)
	@mkdir -p $(@D)
	$(timer_start); PNR_LEVEL=corr_cluster PNR_BUILD_DIR=$(@D) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	  $(PNR_OPENROAD) flow/views.tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }; $(timer_end)

$(EARLY_CLUSTER_DIR)/corr_cluster_slow.lib: $(CLUSTER_DIR)/4_cts.odb $(call stamp,flow/views.tcl) $(call stamp,flow/corr_cluster.func.sdc)
	@mkdir -p $(@D)
	$(timer_start); PNR_LEVEL=corr_cluster PNR_BUILD_DIR=$(@D) STAGE_INPUT=$< STAGE_OUTPUT=$@ VIEW_CORNER=slow \
	  $(PNR_OPENROAD) flow/views.tcl > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }; $(timer_end)

# Floorplan and scan targets on the placed levels
define check_floorplan
	@PNR_LEVEL=$(1) $(PNR_OPENROAD) scripts/check_floorplan.tcl > build/$(1)/check_floorplan.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|^note:\|^  chain\|^check_floorplan\|^Error' build/$(1)/check_floorplan.log; exit $$status
endef

check-floorplan-cluster: $(CLUSTER_DIR)/3_place.odb
	$(call check_floorplan,corr_cluster)

check-floorplan-top: $(TOP_DIR)/3_place.odb
	$(call check_floorplan,spadefish_corr)

# Placement pictures for runs/, drawn off screen. The GUI stays open on an
# error instead of exiting, hence the time-out.
images: runs/corr_cluster_place.png runs/spadefish_corr_place.png
final-images: runs/corr_cluster_final.png runs/spadefish_corr_final.png

runs/%_place.png: build/%/3_place.odb $(call stamp,flow/save_image.tcl)
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PNR_LEVEL=$* PNR_IMAGE=$@ timeout 600 openroad -threads $(NUM_THREADS) -no_init -no_splash -gui \
	  flow/save_image.tcl > build/$*/image.log 2>&1 || { tail -n 20 build/$*/image.log; exit 1; }
	convert $@ -strip -colors 32 $@

runs/%_final.png: build/%/6_final.odb $(call stamp,flow/save_image.tcl)
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PNR_LEVEL=$* PNR_IMAGE=$@ PNR_IMAGE_STAGE=6_final timeout 600 openroad -threads $(NUM_THREADS) \
	  -no_init -no_splash -gui flow/save_image.tcl > build/$*/image_final.log 2>&1 || { tail -n 20 build/$*/image_final.log; exit 1; }
	convert $@ -strip -colors 32 $@
