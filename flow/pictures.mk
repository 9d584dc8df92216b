# Layout pictures for the README

BUILD ?= build
KLAYOUT ?= klayout
PICTURE_SIZE ?= 1100
TOP_DEF ?= $(BUILD)/tre_top/final.def
SLICE_DEF ?= $(BUILD)/tre_slice/final.def
SLICE_LEF ?= $(BUILD)/tre_slice/views/tre_slice.lef
PICTURE_LOGS := $(BUILD)/pictures
PICTURE = $(KLAYOUT) -zz -r scripts/layout_picture.py -rd routing=M1-M7 -rd size=$(PICTURE_SIZE)
PICTURE_PROGRESS := awk '/^layout_picture: |ERROR|Error/ { print; fflush() }'

# The top with the slice's routed DEF in each slice instance and without
# the M8 and M9 mesh, and the slice beside its cell density
.PHONY: pictures
pictures:
	@mkdir -p $(PICTURE_LOGS)
	$(PICTURE) -rd def_file=$(TOP_DEF) -rd lefs=$(SLICE_LEF) -rd block_def=$(SLICE_DEF) \
	  -rd png=doc/images/top_layout.png 2>&1 | tee $(PICTURE_LOGS)/top_layout.log | $(PICTURE_PROGRESS)
	$(PICTURE) -rd def_file=$(SLICE_DEF) -rd density=5 \
	  -rd png=doc/images/slice_layout.png 2>&1 | tee $(PICTURE_LOGS)/slice_layout.log | $(PICTURE_PROGRESS)
