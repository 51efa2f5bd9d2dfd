# The stream writer stamps every library and structure with the time of writing, so a rebuilt
# partition gave a different file, and the top's LVS then took the partition's cell as unchecked.
# The partition's stream is written again without the dates, as the top, sign-off and hand-off
# read it.

.PHONY: pair-gds-clean

pair-gds-clean: pair-final
	@$(STAGE) $(PAIR)/stamps/6_gds_clean.stamp $(PAIR)/logs/6_gds_clean.log \
	  $(PAIR)/final/6_final.gds $(SCRIPTS)/gds_dates.py flow/gds.mk -- \
	  $(PYTHON_EXE) $(SCRIPTS)/gds_dates.py $(PAIR)/final/6_final.gds $(PAIR_GDS)
