# Hand-off views of each level for the node chip, and a check of the top's

HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
handoff_modes := func shift capture atspeed
test_modes := shift capture atspeed
handoff_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_roles := $(foreach corner,$(handoff_corners),$(firstword $(subst _, ,$(corner))))

.PHONY: handoff handoff-check handoff-check-eco handoff-pins handoff-check-fault handoff-check-shift-fault \
  handoff-check-eco-fault handoff-check-capture-fault handoff-check-atspeed-fault handoff-check-tree-fault metal-density

handoff: $(HANDOFF_DIR)/mce_tile/README.txt $(HANDOFF_DIR)/mce_top/README.txt

$(eval $(call stamp_rule,handoff,flow/handoff/read_level.tcl flow/handoff/netlist.tcl flow/handoff/sdc.tcl \
  flow/handoff/capture_figures.tcl flow/handoff/atspeed_masks.tcl \
  flow/handoff/readme.py flow/common/kit_views.tcl $(wildcard constraints/*.sdc)))

# $(call handoff_session,LEVEL,LAYOUT_FOLDER,SCRIPT,LOG,SETTINGS[,TILE_FOLDER,LOG_FOLDER]) runs
# flow/handoff/SCRIPT.tcl on the routed level, with its output in LOG_FOLDER/LOG.log. The
# tiles are those of TILE_DIR and the log folder is the hand-off's unless named.
handoff_session = FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) LEVEL_DIR=$(abspath $(2)) TILE_DIR=$(abspath $(or $(6),$(TILE_DIR))) \
	THREADS=$(HANDOFF_THREADS) $(5) $(PNR) $(PNR_FLAGS) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	flow/handoff/$(3).tcl > $(or $(7),$(HANDOFF_DIR)/logs)/$(4).log 2>&1 \
	|| { tail -20 $(or $(7),$(HANDOFF_DIR)/logs)/$(4).log; exit 1; }

# $(call handoff_views,LEVEL,LAYOUT_FOLDER) collects the level's views. Each
# mode's constraints are also written with the port budgets' reference pins
# resolved at each corner, and that copy must time the port paths exactly as
# the source does. The top's at-speed masks are traced on the flat netlists
# and written around the scan_en arrivals of its routed layout.
define handoff_views
	rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	cp $(2)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for role in $(handoff_roles); do \
	  cp $(2)/$(1)_$$role.lib $(HANDOFF_DIR)/$(1)/$(1)_$$role.lib || exit 1; \
	  for mode in $(test_modes); do \
	    cp $(2)/$(1)_$${mode}_$$role.lib $(HANDOFF_DIR)/$(1)/$(1)_$${mode}_$$role.lib || exit 1; done; \
	  cp $(2)/final_$$role.spef $(HANDOFF_DIR)/$(1)/$(1)_$$role.spef || exit 1; done
	for mode in $(handoff_modes); do \
	  { echo 'set ::clock_tree_built 1'; cat constraints/$(1).$$mode.sdc; } > $(HANDOFF_DIR)/$(1)/$(1).$$mode.sdc || exit 1; done
	$(call handoff_session,$(1),$(2),netlist,$(1)_netlist,NETLIST=$(CURDIR)/$(HANDOFF_DIR)/$(1)/$(1).pwr.v)
	$(call handoff_session,$(1),$(2),capture_figures,$(1)_capture_figures,MODE=capture CORNER=slow_1p08V_125C \
	  REPORT=$(CURDIR)/$(HANDOFF_DIR)/$(1)/$(1).capture.txt)
	$(call handoff_session,$(1),$(2),capture_figures,$(1)_atspeed_figures,MODE=atspeed CORNER=slow_1p08V_125C \
	  REPORT=$(CURDIR)/$(HANDOFF_DIR)/$(1)/$(1).atspeed.txt)
	$(call handoff_session,$(1),$(2),atspeed_masks,$(1)_atspeed_masks,MASKS=$(CURDIR)/$(HANDOFF_DIR)/$(1)/$(1).masks.txt \
	  REPORT=$(CURDIR)/$(HANDOFF_DIR)/$(1)/$(1).atspeed.txt)
	grep '^atspeed masks:' $(HANDOFF_DIR)/logs/$(1)_atspeed_masks.log
	@for mode in $(handoff_modes); do for corner in $(handoff_corners); do \
	  role=$${corner%%_*}; \
	  sdc=$(HANDOFF_DIR)/$(1)/$(1).$$mode.sdc; resolved=$(HANDOFF_DIR)/$(1)/$(1).$$mode.$$role.sdc; \
	  echo "$(1) $$mode $$corner: resolving the reference pins"; \
	  $(call handoff_session,$(1),$(2),sdc,$(1)_$${mode}_$${role},CORNER=$$corner SDC=$(CURDIR)/$$sdc \
	    RESOLVED_SDC=$(CURDIR)/$$resolved SUMMARY=$(CURDIR)/$(HANDOFF_DIR)/logs/$(1)_$${mode}_$${role}.paths); \
	  $(call handoff_session,$(1),$(2),sdc,$(1)_$${mode}_$${role}_resolved,CORNER=$$corner SDC=$(CURDIR)/$$resolved \
	    SUMMARY=$(CURDIR)/$(HANDOFF_DIR)/logs/$(1)_$${mode}_$${role}_resolved.paths); \
	  cmp -s $(HANDOFF_DIR)/logs/$(1)_$${mode}_$${role}.paths $(HANDOFF_DIR)/logs/$(1)_$${mode}_$${role}_resolved.paths \
	    || { echo "$$resolved times the port paths differently from $$sdc:"; \
	         diff $(HANDOFF_DIR)/logs/$(1)_$${mode}_$${role}.paths $(HANDOFF_DIR)/logs/$(1)_$${mode}_$${role}_resolved.paths | head -20; \
	         exit 1; }; done; done
	$(HANDOFF_PYTHON) flow/handoff/readme.py $(1) $(2) $(HANDOFF_DIR)/$(1)
endef

# Scan shift, capture and at-speed views of each level, written as the
# functional ones are, one corner a session from the routed layout. They stay
# in the layout folder beside the functional views, and the top reads the
# tiles' views of the same mode. The ECO writes its level's test views in the
# same way.
$(eval $(call stamp_rule,test-views,flow/handoff/test_view.tcl flow/handoff/read_level.tcl \
  flow/common/kit_views.tcl $(foreach mode,$(test_modes),constraints/mce_tile.$(mode).sdc constraints/mce_top.$(mode).sdc)))

# $(call test_views,LEVEL,LAYOUT_FOLDER[,TILE_FOLDER,LOG_FOLDER])
define test_views
	@mkdir -p $(or $(4),$(HANDOFF_DIR)/logs)
	@for mode in $(test_modes); do for corner in $(handoff_corners); do \
	  role=$${corner%%_*}; echo "$(1) $$mode $$corner: timing view"; \
	  $(call handoff_session,$(1),$(2),test_view,$(1)_$${mode}_view_$$role,MODE=$$mode CORNER=$$corner \
	    SDC=$(CURDIR)/constraints/$(1).$$mode.sdc,$(3),$(4)); done; done
endef

# $(call test_view_files,LEVEL,LAYOUT_FOLDER)
test_view_files = $(foreach mode,$(test_modes),$(foreach role,$(handoff_roles),$(2)/$(1)_$(mode)_$(role).lib))

tile_test_views := $(call test_view_files,mce_tile,$(TILE_DIR))
$(tile_test_views) &: $(TILE_DIR)/final.odb $(tile_spefs) $(STAMP_DIR)/test-views.sha
	$(call test_views,mce_tile,$(TILE_DIR))

top_spefs := $(foreach role,$(handoff_roles),$(TOP_DIR)/final_$(role).spef)
top_test_views := $(call test_view_files,mce_top,$(TOP_DIR))
$(top_test_views) &: $(TOP_DIR)/final.odb $(top_spefs) $(TILE_DIR)/handoff.done $(tile_test_views) \
  $(STAMP_DIR)/test-views.sha
	$(call test_views,mce_top,$(TOP_DIR))

$(HANDOFF_DIR)/mce_tile/README.txt : $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds $(TILE_DIR)/final.v $(tile_spefs) \
  $(TILE_DIR)/handoff.done $(tile_test_views) $(STAMP_DIR)/handoff.sha
	$(call handoff_views,mce_tile,$(TILE_DIR))

$(HANDOFF_DIR)/mce_top/README.txt : $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(top_spefs) \
  $(TOP_DIR)/handoff.done $(TILE_DIR)/handoff.done $(TILE_DIR)/final.v $(top_test_views) $(STAMP_DIR)/handoff.sha
	$(call handoff_views,mce_top,$(TOP_DIR))

# One-time check of the views against the routed layouts: port checks of each
# level's timing models in every mode, clock insertion delays and the top's
# abstract
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
handoff_check_corners := slow_1p08V_125C fast_1p32V_m40C

# $(call check_sessions,CHECK_FOLDER,LOG_PREFIX,LEVELS,VIEWS_FOLDER,LAYOUT_FOLDER) times each
# level's views and its routed layout, one session a step. The two folders are absolute and
# may name the level as $$level. Every check reads the released constraints, which an ECO keeps.
# The clock tree path tables are held to the layout at every corner, and the ports at slow and
# fast.
define check_sessions
	rm -rf $(1)
	@mkdir -p $(1) $(HANDOFF_DIR)/logs
	@for mode in $(handoff_modes); do \
	  for level in $(3); do for corner in $(handoff_corners); do \
	  steps='insertion tree'; \
	  case ' $(handoff_check_corners) ' in *" $$corner "*) steps="model routed $$steps";; esac; \
	  for step in $$steps; do \
	  session=$$level; if [ $$mode != func ]; then session=$${level}_$$mode; fi; \
	  echo "$$level $$mode $$corner: $$step"; \
	  $(call handoff_session,$$level,$(5),check_views,$(2)check_$${session}_$${step}_$${corner%%_*},STEP=$$step \
	    MODE=$$mode CORNER=$$corner VIEWS=$(4) CONSTRAINTS=$(abspath $(HANDOFF_DIR))/$$level CHECK_DIR=$(abspath $(1))); \
	  done; done; done; done
endef

# $(call check_tables,CHECK_FOLDER,LEVELS,TOP_ABSTRACT,NAME) compares the results and exits 1 on a fault
check_tables = STEP=tables FLOW_DIR=$(CURDIR)/flow CHECK_DIR=$(abspath $(1)) LEVELS='$(2)' MODES='$(handoff_modes)' \
	TREE_ROLES='$(handoff_roles)' ABSTRACT=$(abspath $(3)) NAME='$(4)' tclsh flow/handoff/check_views.tcl

# ECO builds whose views are held to their own layouts as the released ones
# are. The sign-off names both of its ECO folders. Left empty, handoff-check
# checks the release alone and says so.
HANDOFF_ECO_DIRS ?=

# $(call for_eco_builds,TARGET) makes TARGET once for each ECO build named
define for_eco_builds
	@if [ -z "$(strip $(HANDOFF_ECO_DIRS))" ]; then \
	  echo "$@: no ECO views checked, since HANDOFF_ECO_DIRS names no ECO build"; exit 0; fi; \
	status=0; for folder in $(HANDOFF_ECO_DIRS); do \
	  $(MAKE) --no-print-directory $(1) HANDOFF_ECO_DIR=$$folder || status=1; done; exit $$status
endef

handoff-check: $(HANDOFF_DIR)/mce_tile/README.txt $(HANDOFF_DIR)/mce_top/README.txt
	$(call check_sessions,$(HANDOFF_CHECK_DIR),,mce_top mce_tile,$(abspath $(HANDOFF_DIR))/$$level,$(abspath $(PNR_DIR))/$$level)
	$(call check_tables,$(HANDOFF_CHECK_DIR),mce_top mce_tile,$(HANDOFF_DIR)/mce_top/mce_top.lef,the release)
	$(handoff_pins_compare)
	$(call for_eco_builds,handoff-check-eco)

# Views of one ECO build against its own layout. An ECO changes one level,
# which its views stamp names. The top's ECO is timed with the released
# tiles, since it was built on them.
handoff_eco_level = $(strip $(file < $(HANDOFF_ECO_DIR)/views.done))
handoff_eco_abstract = $(if $(filter mce_top,$(handoff_eco_level)),$(HANDOFF_ECO_DIR)/mce_top.lef)

define handoff_eco_level_known
	@case "$(handoff_eco_level)" in mce_top|mce_tile) ;; *) \
	  echo "$@: $(HANDOFF_ECO_DIR)/views.done names no level, so the ECO's views were not checked"; exit 1;; esac
endef

handoff-check-eco:
	$(handoff_eco_level_known)
	$(call check_sessions,$(HANDOFF_DIR)/eco_check/$(handoff_eco_level),eco_,$(handoff_eco_level),$(abspath $(HANDOFF_ECO_DIR)),$(abspath $(HANDOFF_ECO_DIR)))
	$(call check_tables,$(HANDOFF_DIR)/eco_check/$(handoff_eco_level),$(handoff_eco_level),$(handoff_eco_abstract),the ECO in $(HANDOFF_ECO_DIR))

# Outline and pins of both abstracts against a release. Spare cells, fill and
# other layout changes after a release must leave these exactly as they were.
HANDOFF_RELEASE ?= 1.0
handoff_release_pins := flow/handoff/release_$(HANDOFF_RELEASE)

define handoff_pins_compare
	@status=0; for level in mce_top mce_tile; do \
	  $(HANDOFF_PYTHON) flow/handoff/compare_pins.py $(handoff_release_pins)/$$level.pins \
	    $(HANDOFF_DIR)/$$level/$$level.lef || status=1; done; exit $$status
endef

handoff-pins:
	$(handoff_pins_compare)

# The pin compare on a copy of the top's abstract with one signal pin moved
# 3 um along its edge. It passes only where the compare finds that pin.
HANDOFF_FAULT_PIN ?= reg_ack
handoff_fault_lef := $(HANDOFF_CHECK_DIR)/fault/mce_top_moved_pin.lef

handoff-check-fault:
	@mkdir -p $(dir $(handoff_fault_lef))
	awk -v pin='$(HANDOFF_FAULT_PIN)' -v CONVFMT=%.3f -v OFMT=%.3f \
	  '$$1 == "PIN" { inside = $$2 == pin } $$1 == "END" && $$2 == pin { inside = 0 } \
	   inside && $$1 == "RECT" { $$2 += 3; $$4 += 3 } { print }' \
	  $(HANDOFF_DIR)/mce_top/mce_top.lef > $(handoff_fault_lef)
	@$(HANDOFF_PYTHON) flow/handoff/compare_pins.py $(handoff_release_pins)/mce_top.pins $(handoff_fault_lef) \
	  > $(handoff_fault_lef:.lef=.txt); status=$$?; cat $(handoff_fault_lef:.lef=.txt); \
	if [ $$status -ne 1 ]; then echo "handoff-check-fault: FAIL, the compare exited $$status, not 1"; exit 1; fi; \
	if ! grep -qF 'pin $(HANDOFF_FAULT_PIN): shapes changed' $(handoff_fault_lef:.lef=.txt); then \
	  echo "handoff-check-fault: FAIL, the compare did not report pin $(HANDOFF_FAULT_PIN)"; exit 1; fi; \
	echo "handoff-check-fault: PASS, the compare found pin $(HANDOFF_FAULT_PIN) moved"

# The views check on a copy of the views in which the tile's fast shift view
# is its functional one (wrong mode) and the top's fast shift view is its slow
# one (wrong corner). It passes only where the check fails on both. Each ECO
# build named is then checked with its fast shift view swapped for the
# released functional one.
handoff_shift_fault_dir := $(HANDOFF_DIR)/shift_fault

handoff-check-shift-fault: $(HANDOFF_DIR)/mce_tile/README.txt $(HANDOFF_DIR)/mce_top/README.txt
	rm -rf $(handoff_shift_fault_dir)
	@mkdir -p $(handoff_shift_fault_dir)/mce_tile $(handoff_shift_fault_dir)/mce_top
	cp $(HANDOFF_DIR)/mce_tile/*.lib $(handoff_shift_fault_dir)/mce_tile
	cp $(HANDOFF_DIR)/mce_top/*.lib $(HANDOFF_DIR)/mce_top/mce_top.lef $(handoff_shift_fault_dir)/mce_top
	cp $(HANDOFF_DIR)/mce_tile/mce_tile_fast.lib $(handoff_shift_fault_dir)/mce_tile/mce_tile_shift_fast.lib
	cp $(HANDOFF_DIR)/mce_top/mce_top_shift_slow.lib $(handoff_shift_fault_dir)/mce_top/mce_top_shift_fast.lib
	$(call check_sessions,$(handoff_shift_fault_dir)/check,shift_fault_,mce_top mce_tile,$(abspath $(handoff_shift_fault_dir))/$$level,$(abspath $(PNR_DIR))/$$level)
	@$(call check_tables,$(handoff_shift_fault_dir)/check,mce_top mce_tile,$(handoff_shift_fault_dir)/mce_top/mce_top.lef,a faulted copy of the release) \
	  > $(handoff_shift_fault_dir)/views_check.txt; status=$$?; \
	grep '^FAIL' $(handoff_shift_fault_dir)/views_check.txt | head -8; tail -1 $(handoff_shift_fault_dir)/views_check.txt; \
	if [ $$status -ne 1 ]; then echo "handoff-check-shift-fault: FAIL, the check exited $$status, not 1"; exit 1; fi; \
	for level in mce_tile mce_top; do \
	  if ! grep -q "^FAIL $$level shift fast " $(handoff_shift_fault_dir)/views_check.txt; then \
	    echo "handoff-check-shift-fault: FAIL, the check passed the bad shift view of $$level"; exit 1; fi; done; \
	if grep -q '^FAIL mce_t[a-z]* \(slow\|fast\|capture\|atspeed\)\|^FAIL mce_t[a-z]* shift slow' $(handoff_shift_fault_dir)/views_check.txt; then \
	  echo "handoff-check-shift-fault: FAIL, the check faulted a view that was not changed"; exit 1; fi; \
	echo "handoff-check-shift-fault: PASS, the check failed both bad shift views and no other"
	$(call for_eco_builds,handoff-check-eco-fault)

# One ECO build with its fast shift view swapped
handoff_eco_fault_dir = $(handoff_shift_fault_dir)/eco_$(handoff_eco_level)

handoff-check-eco-fault:
	$(handoff_eco_level_known)
	rm -rf $(handoff_eco_fault_dir)
	@mkdir -p $(handoff_eco_fault_dir)
	cp $(HANDOFF_ECO_DIR)/$(handoff_eco_level)_*.lib $(handoff_eco_fault_dir)
	cp $(HANDOFF_DIR)/$(handoff_eco_level)/$(handoff_eco_level)_fast.lib $(handoff_eco_fault_dir)/$(handoff_eco_level)_shift_fast.lib
	$(call check_sessions,$(handoff_eco_fault_dir)/check,eco_fault_,$(handoff_eco_level),$(abspath $(handoff_eco_fault_dir)),$(abspath $(HANDOFF_ECO_DIR)))
	@$(call check_tables,$(handoff_eco_fault_dir)/check,$(handoff_eco_level),$(handoff_eco_abstract),a faulted copy of the ECO in $(HANDOFF_ECO_DIR)) \
	  > $(handoff_eco_fault_dir)/views_check.txt; status=$$?; \
	grep '^FAIL' $(handoff_eco_fault_dir)/views_check.txt | head -8; tail -1 $(handoff_eco_fault_dir)/views_check.txt; \
	if [ $$status -ne 1 ]; then echo "$@: FAIL, the check exited $$status, not 1"; exit 1; fi; \
	if ! grep -q '^FAIL $(handoff_eco_level) shift fast ' $(handoff_eco_fault_dir)/views_check.txt; then \
	  echo "$@: FAIL, the check passed the bad shift view of the ECO in $(HANDOFF_ECO_DIR)"; exit 1; fi; \
	if grep '^FAIL' $(handoff_eco_fault_dir)/views_check.txt | grep -vq '^FAIL $(handoff_eco_level) shift fast '; then \
	  echo "$@: FAIL, the check faulted a view that was not changed"; exit 1; fi; \
	echo "$@: PASS, the check failed the bad shift view of the ECO in $(HANDOFF_ECO_DIR) and no other"

# The views check on a copy of the views in which the tile's fast capture view
# is its slow one (wrong corner) and the top's slow capture view is its slow
# functional one (wrong mode). It passes only where the check fails on both
# capture views and on no other view. A tile's shift view would not serve as
# the wrong view, since the tile's ports have the same arcs in both modes.
handoff_capture_fault_dir := $(HANDOFF_DIR)/capture_fault

handoff-check-capture-fault: $(HANDOFF_DIR)/mce_tile/README.txt $(HANDOFF_DIR)/mce_top/README.txt
	rm -rf $(handoff_capture_fault_dir)
	@mkdir -p $(handoff_capture_fault_dir)/mce_tile $(handoff_capture_fault_dir)/mce_top
	cp $(HANDOFF_DIR)/mce_tile/*.lib $(handoff_capture_fault_dir)/mce_tile
	cp $(HANDOFF_DIR)/mce_top/*.lib $(HANDOFF_DIR)/mce_top/mce_top.lef $(handoff_capture_fault_dir)/mce_top
	cp $(HANDOFF_DIR)/mce_tile/mce_tile_capture_slow.lib $(handoff_capture_fault_dir)/mce_tile/mce_tile_capture_fast.lib
	cp $(HANDOFF_DIR)/mce_top/mce_top_slow.lib $(handoff_capture_fault_dir)/mce_top/mce_top_capture_slow.lib
	$(call check_sessions,$(handoff_capture_fault_dir)/check,capture_fault_,mce_top mce_tile,$(abspath $(handoff_capture_fault_dir))/$$level,$(abspath $(PNR_DIR))/$$level)
	@$(call check_tables,$(handoff_capture_fault_dir)/check,mce_top mce_tile,$(handoff_capture_fault_dir)/mce_top/mce_top.lef,a faulted copy of the release) \
	  > $(handoff_capture_fault_dir)/views_check.txt; status=$$?; \
	grep '^FAIL' $(handoff_capture_fault_dir)/views_check.txt | head -8; tail -1 $(handoff_capture_fault_dir)/views_check.txt; \
	if [ $$status -ne 1 ]; then echo "$@: FAIL, the check exited $$status, not 1"; exit 1; fi; \
	for bad in 'mce_tile capture fast' 'mce_top capture slow'; do \
	  if ! grep -q "^FAIL $$bad " $(handoff_capture_fault_dir)/views_check.txt; then \
	    echo "$@: FAIL, the check passed the bad view of $$bad"; exit 1; fi; done; \
	if grep '^FAIL' $(handoff_capture_fault_dir)/views_check.txt \
	  | grep -vq '^FAIL mce_tile capture fast \|^FAIL mce_top capture slow '; then \
	  echo "$@: FAIL, the check faulted a view that was not changed"; exit 1; fi; \
	echo "$@: PASS, the check failed both bad capture views and no other"

# The views check on a copy of the views in which the tile's fast at-speed
# view is its slow one (wrong corner) and the top's slow at-speed view is its
# slow functional one (wrong mode). The two views of the top differ at the
# resets, which the at-speed constraints hold and the functional ones time,
# and the target first makes sure that each swapped pair of views differs in
# more than its name. It passes only where the check fails on both at-speed
# views and on no other view. A capture view would not serve as the wrong
# view, since both modes hold the same pins and the check finds their models
# alike. Only the library name, which the hand-off's README step reads, tells
# them apart.
handoff_atspeed_fault_dir := $(HANDOFF_DIR)/atspeed_fault

handoff-check-atspeed-fault: $(HANDOFF_DIR)/mce_tile/README.txt $(HANDOFF_DIR)/mce_top/README.txt
	rm -rf $(handoff_atspeed_fault_dir)
	@mkdir -p $(handoff_atspeed_fault_dir)/mce_tile $(handoff_atspeed_fault_dir)/mce_top
	cp $(HANDOFF_DIR)/mce_tile/*.lib $(handoff_atspeed_fault_dir)/mce_tile
	cp $(HANDOFF_DIR)/mce_top/*.lib $(HANDOFF_DIR)/mce_top/mce_top.lef $(handoff_atspeed_fault_dir)/mce_top
	cp $(HANDOFF_DIR)/mce_tile/mce_tile_atspeed_slow.lib $(handoff_atspeed_fault_dir)/mce_tile/mce_tile_atspeed_fast.lib
	cp $(HANDOFF_DIR)/mce_top/mce_top_slow.lib $(handoff_atspeed_fault_dir)/mce_top/mce_top_atspeed_slow.lib
	$(call check_sessions,$(handoff_atspeed_fault_dir)/check,atspeed_fault_,mce_top mce_tile,$(abspath $(handoff_atspeed_fault_dir))/$$level,$(abspath $(PNR_DIR))/$$level)
	@for pair in 'mce_tile/mce_tile_atspeed_slow mce_tile/mce_tile_atspeed_fast' 'mce_top/mce_top_slow mce_top/mce_top_atspeed_slow'; do \
	  set -- $$pair; \
	  if cmp -s <(grep -v '^library' $(HANDOFF_DIR)/$$1.lib) <(grep -v '^library' $(HANDOFF_DIR)/$$2.lib); then \
	    echo "$@: FAIL, $$1.lib and $$2.lib differ only in their names, so the swap is no fault"; exit 1; fi; done
	@$(call check_tables,$(handoff_atspeed_fault_dir)/check,mce_top mce_tile,$(handoff_atspeed_fault_dir)/mce_top/mce_top.lef,a faulted copy of the release) \
	  > $(handoff_atspeed_fault_dir)/views_check.txt; status=$$?; \
	grep '^FAIL' $(handoff_atspeed_fault_dir)/views_check.txt | head -8; tail -1 $(handoff_atspeed_fault_dir)/views_check.txt; \
	if [ $$status -ne 1 ]; then echo "$@: FAIL, the check exited $$status, not 1"; exit 1; fi; \
	for bad in 'mce_tile atspeed fast' 'mce_top atspeed slow'; do \
	  if ! grep -q "^FAIL $$bad " $(handoff_atspeed_fault_dir)/views_check.txt; then \
	    echo "$@: FAIL, the check passed the bad view of $$bad"; exit 1; fi; done; \
	if grep '^FAIL' $(handoff_atspeed_fault_dir)/views_check.txt \
	  | grep -vq '^FAIL mce_tile atspeed fast \|^FAIL mce_top atspeed slow '; then \
	  echo "$@: FAIL, the check faulted a view that was not changed"; exit 1; fi; \
	echo "$@: PASS, the check failed both bad at-speed views and no other"

# The views check on a copy of the views in which the max clock tree path
# table at the clock pin of the top's slow functional view is 0.1 ns short.
# It passes only where the check fails on that view's table and on nothing
# else. The top's sessions read the tiles' views from the layout folder, so
# no other check of the copy reads the changed view.
handoff_tree_fault_dir := $(HANDOFF_DIR)/tree_fault
handoff_tree_fault_view := $(handoff_tree_fault_dir)/mce_top/mce_top_slow.lib

handoff-check-tree-fault: $(HANDOFF_DIR)/mce_tile/README.txt $(HANDOFF_DIR)/mce_top/README.txt
	rm -rf $(handoff_tree_fault_dir)
	@mkdir -p $(handoff_tree_fault_dir)/mce_tile $(handoff_tree_fault_dir)/mce_top
	cp $(HANDOFF_DIR)/mce_tile/*.lib $(handoff_tree_fault_dir)/mce_tile
	cp $(HANDOFF_DIR)/mce_top/*.lib $(HANDOFF_DIR)/mce_top/mce_top.lef $(handoff_tree_fault_dir)/mce_top
	awk '/^    pin\(/ { clock = $$0 ~ /pin\("clk"\)/ } \
	  clock && /timing_type : max_clock_tree_path;/ { tables = 2 } \
	  tables && /values\("/ { split($$0, parts, "\""); count = split(parts[2], values, ","); line = ""; \
	    for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] - 0.1); \
	    $$0 = parts[1] "\"" line "\"" parts[3]; tables-- } { print }' \
	  $(HANDOFF_DIR)/mce_top/mce_top_slow.lib > $(handoff_tree_fault_view)
	@changed=$$(diff $(HANDOFF_DIR)/mce_top/mce_top_slow.lib $(handoff_tree_fault_view) | grep -c '^>'); \
	if [ "$$changed" -ne 2 ]; then \
	  echo "$@: FAIL, $$changed lines of the copy changed, not the two max tables at clk"; exit 1; fi
	$(call check_sessions,$(handoff_tree_fault_dir)/check,tree_fault_,mce_top mce_tile,$(abspath $(handoff_tree_fault_dir))/$$level,$(abspath $(PNR_DIR))/$$level)
	@$(call check_tables,$(handoff_tree_fault_dir)/check,mce_top mce_tile,$(handoff_tree_fault_dir)/mce_top/mce_top.lef,a faulted copy of the release) \
	  > $(handoff_tree_fault_dir)/views_check.txt; status=$$?; \
	grep '^FAIL' $(handoff_tree_fault_dir)/views_check.txt | head -8; tail -1 $(handoff_tree_fault_dir)/views_check.txt; \
	if [ $$status -ne 1 ]; then echo "$@: FAIL, the check exited $$status, not 1"; exit 1; fi; \
	for edge in rise fall; do \
	  if ! grep -q "^FAIL mce_top slow clk $$edge: the max clock tree path" $(handoff_tree_fault_dir)/views_check.txt; then \
	    echo "$@: FAIL, the check passed the short $$edge table of mce_top slow"; exit 1; fi; done; \
	if grep '^FAIL' $(handoff_tree_fault_dir)/views_check.txt | grep -vq '^FAIL mce_top slow clk [a-z]*: the max clock tree path'; then \
	  echo "$@: FAIL, the check faulted a view or table that was not changed"; exit 1; fi; \
	echo "$@: PASS, the check failed the short max table of the top's slow view and nothing else"

# Metal density of the top's layout, for the chip owner's fill
METAL_DENSITY_GDS ?= $(HANDOFF_DIR)/mce_top/mce_top.gds
METAL_DENSITY_REPORT ?= $(HANDOFF_DIR)/mce_top/metal_density.txt

metal-density: $(HANDOFF_DIR)/mce_top/README.txt
	$(or $(PYTHON_EXE),python3) flow/handoff/metal_density.py --threads $(HANDOFF_THREADS) \
	  --output $(METAL_DENSITY_REPORT) $(METAL_DENSITY_GDS)
