# Hand-off for chip integration, for each revision (base and eco) and level: GDS, LEF abstract,
# Liberty at SS, TT and FF (one corner a session, from constraints without the slow library's driving
# cell), the final netlist, parasitics for each corner, the SDC of each mode and the routed database
# (in the layout tool's own form and as DEF), with a manifest of each file's checksum and the make
# target that built it.
#
# The views are built, never committed. The kit has one set of extraction rules for every corner,
# so the parasitics of the three corners are one extraction, copied under each corner's name, and
# the manifest says so.

HANDOFF_DIR ?= $(LAYOUT_ROOT)/handoff
HANDOFF_REVISIONS := base eco
HANDOFF_CORNERS := ss tt ff

# where a revision's layout of a level lies, and the targets that built it
handoff_work = $(if $(filter eco,$(1)),$(call eco_work,$(2)),$(call layout_work,$(2)))
handoff_results = $(call handoff_work,$(1),$(2))/results/asap7/$(2)/$(1)
handoff_views = $(if $(filter eco,$(1)),$(call eco_views,$(2)),$(call views_dir,$(2)))
handoff_layout_target = $(if $(filter eco,$(1)),eco-revision-$(2),layout-$(2))
handoff_views_target = $(if $(filter eco,$(1)),eco-views-$(2),views-$(2))
# The ECO revision's mode constraints read the base's from beside them.
handoff_sdc = $(if $(filter eco,$(1)),constraints/$(2)_eco_$(3).sdc constraints/$(2)_$(3).sdc,constraints/$(2)_$(3).sdc)

.PHONY: handoff handoff-views $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

# The views of both revisions; the layouts themselves come from make signoff or the layout and ECO
# targets, and a missing one fails below.
handoff-views:
	$(foreach level,$(LAYOUT_LEVELS),$(MAKE) --no-print-directory views-$(level) &&) true
	$(foreach level,$(LAYOUT_LEVELS),$(MAKE) --no-print-directory eco-views-$(level) &&) true

# one revision's files of one level
define handoff_rule
handoff-$(1)-$(2):
	dir=$(HANDOFF_DIR)/$(1)/$(2) && rm -rf $$$$dir && mkdir -p $$$$dir && \
	for file in $(call handoff_work,$(1),$(2))/final.gds $(call handoff_results,$(1),$(2))/6_final.v \
	    $(call handoff_results,$(1),$(2))/6_final.spef $(call handoff_results,$(1),$(2))/6_final.odb \
	    $(call handoff_work,$(1),$(2))/final.def \
	    $(call handoff_views,$(1),$(2))/$(2).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$(1),$(2))/$(2)_$(corner).lib) \
	    $(foreach mode,func shift,$(call handoff_sdc,$(1),$(2),$(mode))); do \
	    test -s $$$$file || { echo "handoff: no $$$$file"; exit 1; }; \
	done && \
	cp $(call handoff_work,$(1),$(2))/final.gds $$$$dir/$(2).gds && \
	cp $(call handoff_results,$(1),$(2))/6_final.v $$$$dir/$(2).v && \
	cp $(call handoff_results,$(1),$(2))/6_final.odb $$$$dir/$(2).odb && \
	cp $(call handoff_work,$(1),$(2))/final.def $$$$dir/$(2).def && \
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_results,$(1),$(2))/6_final.spef $$$$dir/$(2)_$(corner).spef &&) \
	cp $(call handoff_views,$(1),$(2))/$(2).lef $$$$dir/ && \
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_views,$(1),$(2))/$(2)_$(corner).lib $$$$dir/ &&) \
	$(foreach mode,func shift,cp $(call handoff_sdc,$(1),$(2),$(mode)) $$$$dir/ &&) \
	for file in $$$$(cd $$$$dir && ls); do \
	    case $$$$file in \
	        *.lef|*.lib) made="make $(call handoff_views_target,$(1),$(2))";; \
	        *.sdc) made="committed source constraints/$$$$file";; \
	        *.spef) made="make $(call handoff_layout_target,$(1),$(2)), one extraction for every corner";; \
	        *) made="make $(call handoff_layout_target,$(1),$(2))";; \
	    esac; \
	    printf '%s  %s/%s/%s  %s\n' "$$$$(sha256sum $$$$dir/$$$$file | cut -d' ' -f1)" $(1) $(2) $$$$file "$$$$made" \
	        >> $(HANDOFF_DIR)/manifest.txt; \
	done
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_rule,$(revision),$(level)))))

handoff: handoff-views
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	{ echo "# gemsbok-tre hand-off: sha256, file, what built it"; \
	  echo "# commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ' with uncommitted changes'), made $$(date -u +%Y-%m-%dT%H:%MZ)"; } \
	    > $(HANDOFF_DIR)/manifest.txt
	$(MAKE) --no-print-directory $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LAYOUT_LEVELS),handoff-$(revision)-$(level)))
	wc -l $(HANDOFF_DIR)/manifest.txt
