PICTURES_BUILD := $(BUILD)/pictures
PICTURE_RUN = $(PYTHON_EXE) $(ROOT)/flow/pictures/layout_picture.py
PICTURES := $(addprefix $(ROOT)/doc/images/,cmap_top_routed.png cmap_top_centre.png cmap_part_routed.png)

# routed layouts, drawn from the final GDS of each level
.PHONY: pictures
pictures: $(PICTURES)

$(ROOT)/doc/images/cmap_top_routed.png: $(TOP_BUILD)/final.gds $(ROOT)/flow/pictures/layout_picture.py
	$(PICTURE_RUN) $< $@ --outline cmap_part --width 1200 --tile 30.24 --spares $(TOP_BUILD)/final.def

# the spine where it crosses the channel between the partition rows
$(ROOT)/doc/images/cmap_top_centre.png: $(TOP_BUILD)/final.gds $(ROOT)/flow/pictures/layout_picture.py
	$(PICTURE_RUN) $< $@ --outline cmap_part --width 1400 --tile 15.12 --area 1175 1145 1875 1505

$(ROOT)/doc/images/cmap_part_routed.png: $(PART_BUILD)/final.gds $(ROOT)/flow/pictures/layout_picture.py
	$(PICTURE_RUN) $< $@ --width 1200 --tile 15.12 --spares $(PART_BUILD)/final.def

# Pin table of the integration notes, from the final top. The DEF is no prerequisite,
# because its rule would rebuild the top's layout.
.PHONY: pin-table pin-table-cases
pin-table:
	cd $(ROOT) && python3 scripts/pin_table.py $(TOP_BUILD)/final.def -o doc/pins.rst --source build/cmap_top/final.def

# each bad case must fail with the message in its .expect file
pin-table-cases:
	mkdir -p $(PICTURES_BUILD)/cases
	cd $(ROOT) && python3 scripts/pin_table.py tests/cases/pin_table/good.def -o $(PICTURES_BUILD)/cases/good.rst
	cd $(ROOT) && for name in no_edge no_layer; do \
		if python3 scripts/pin_table.py tests/cases/pin_table/$$name.def -o $(PICTURES_BUILD)/cases/$$name.rst \
			2> $(PICTURES_BUILD)/cases/$$name.err; then echo "$$name.def: passed, must fail"; exit 1; fi; \
		grep -F -f tests/cases/pin_table/$$name.expect $(PICTURES_BUILD)/cases/$$name.err \
			|| { echo "$$name.def: failed with another message"; cat $(PICTURES_BUILD)/cases/$$name.err; exit 1; }; \
	done
	@echo "PIN TABLE CASES PASS"
