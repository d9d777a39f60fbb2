# Slice views for the top: abstract LEF, slow, typical and fast timing
# models, and with the final database also its GDS and netlist
# They come from the final routed slice, timed on extracted parasitics.
# SLICE_VIEW_STAGE=place takes them from the placed slice and floorplan from
# its floorplan, for a top that starts before the slice is routed.

SLICE_VIEW_STAGE ?= final
SLICE_VIEWS ?= $(CAVY_ROOT)/build/cavy_rf/slice_views
SLICE_VIEW_FILE_final := 6_final.odb
SLICE_VIEW_FILE_place := 3_place.odb
SLICE_VIEW_FILE_floorplan := 2_floorplan.odb
SLICE_VIEW_PARASITICS_final := extracted
SLICE_VIEW_PARASITICS_place := placement
SLICE_VIEW_PARASITICS_floorplan := none
SLICE_VIEW_DB := $(SLICE_BUILD)/$(SLICE_VIEW_STAGE)/$(SLICE_VIEW_FILE_$(SLICE_VIEW_STAGE))

# one session for each corner, the driving cells left out of the SDC
slice_view = PLATFORM_DIR=$(KIT_DIR) VIEW_ODB=$(SLICE_VIEW_DB) VIEW_SDC=$(SLICE_SDC) \
  VIEW_CORNER=$(1) VIEW_LEF=$(2) VIEW_PARASITICS=$(SLICE_VIEW_PARASITICS_$(SLICE_VIEW_STAGE)) \
  VIEW_OUT=$(SLICE_VIEWS) CAVY_NO_DRIVERS=1 \
  $(PNR_RUN) $(CAVY_ROOT)/flow/top/slice_views.tcl > $(SLICE_VIEWS)/$(1).log 2>&1

slice_view_layout = $(if $(filter final,$(SLICE_VIEW_STAGE)),\
  cp $(SLICE_BUILD)/final/cavy_slice.gds $(SLICE_BUILD)/final/cavy_slice.v $(SLICE_VIEWS)/,true)

.PHONY: slice-views

slice-views: slice-$(SLICE_VIEW_STAGE)
	@$(STAGE) $(SLICE_VIEWS) '$(PNR_RUN) $(SLICE_VIEW_STAGE)' '\
	  $(call slice_view,SS,1) && $(call slice_view,TT,0) && $(call slice_view,FF,0) && \
	  $(slice_view_layout)' \
	  $(SLICE_BUILD)/$(SLICE_VIEW_STAGE)/stamp $(SLICE_SDC) $(CAVY_ROOT)/tools/flow.mk \
	  $(CAVY_ROOT)/flow/slice_views.mk $(CAVY_ROOT)/flow/top/slice_views.tcl
