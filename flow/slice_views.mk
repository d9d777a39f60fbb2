# Slice views for the top: abstract LEF and slow, typical and fast timing
# models
# They come from the placed slice. SLICE_VIEW_STAGE=floorplan takes them from
# its floorplan instead, for a top that starts before the slice is placed.

SLICE_VIEW_STAGE ?= place
SLICE_VIEWS := $(CAVY_ROOT)/build/cavy_rf/slice_views
SLICE_VIEW_PLACED := $(if $(filter place,$(SLICE_VIEW_STAGE)),1,0)
SLICE_VIEW_DB := $(SLICE_BUILD)/$(SLICE_VIEW_STAGE)/$(if $(filter 1,$(SLICE_VIEW_PLACED)),3_place,2_floorplan).odb

# one session for each corner, the driving cells left out of the SDC
slice_view = PLATFORM_DIR=$(KIT_DIR) VIEW_ODB=$(SLICE_VIEW_DB) VIEW_SDC=$(SLICE_SDC) \
  VIEW_CORNER=$(1) VIEW_LEF=$(2) VIEW_PLACED=$(SLICE_VIEW_PLACED) VIEW_OUT=$(SLICE_VIEWS) \
  CAVY_NO_DRIVERS=1 $(PNR_RUN) $(CAVY_ROOT)/flow/top/slice_views.tcl > $(SLICE_VIEWS)/$(1).log 2>&1

.PHONY: slice-views

slice-views: slice-$(SLICE_VIEW_STAGE)
	@$(STAGE) $(SLICE_VIEWS) '$(PNR_RUN) $(SLICE_VIEW_STAGE)' '\
	  $(call slice_view,SS,1) && $(call slice_view,TT,0) && $(call slice_view,FF,0)' \
	  $(SLICE_BUILD)/$(SLICE_VIEW_STAGE)/stamp $(SLICE_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/slice_views.mk $(CAVY_ROOT)/flow/top/slice_views.tcl
