# LOW-POWER REVISION
# The revision keeps release 1.1's function at 115.2 MHz and changes only
# logic, clock gating and their placement. Its sources are a copy of
# release 1.1's (eco/eco.mk) in which each file of low_power/rtl/ replaces
# the unit of the same name. Its levels build with GRADE=low_power, which
# gives every build folder, constraint file and configuration the suffix
# _low_power (Makefile, GRADE).
LOW_POWER_PERIOD = 8.680
LOW_POWER_SOURCE_DIR = build/low_power/source
LOW_POWER_UNITS = $(sort $(wildcard low_power/rtl/*.v))

.PHONY: low-power-sources

low-power-sources: $(LOW_POWER_SOURCE_DIR)/design.json

ifeq ($(SOURCES_FROZEN),1)
$(LOW_POWER_SOURCE_DIR)/design.json:
	@echo "$@ is missing while the chains run"; exit 1
else
$(LOW_POWER_SOURCE_DIR)/design.json: $(ECO_DESIGN) designs/prach_antenna.json grade/sources.py low_power/low_power.mk $(LOW_POWER_UNITS)
	python3 grade/sources.py $(ECO_SOURCE_DIR) $(LOW_POWER_SOURCE_DIR) low_power $(LOW_POWER_PERIOD) $(LOW_POWER_PERIOD) low_power/rtl
endif

$(LOW_POWER_SOURCE_DIR)/designs/prach_antenna.json: $(LOW_POWER_SOURCE_DIR)/design.json
	@test -f $@

# UNIT EQUIVALENCE
# Changed units against release 1.1's, each a sequential proof that must
# finish (tests/equivalence/README.rst). They run outside CI.
.PHONY: low-power-equivalence
low-power-equivalence: $(ECO_DESIGN) $(LOW_POWER_SOURCE_DIR)/design.json
	tests/equivalence/run.sh step_decoder prove 20 > build/equivalence_step_decoder.log 2>&1 || { tail -20 build/equivalence_step_decoder.log; exit 1; }
	tail -3 build/equivalence_step_decoder.log
	ENGINE="abc pdr" tests/equivalence/run.sh correlator prove 20 > build/equivalence_correlator.log 2>&1 || { tail -20 build/equivalence_correlator.log; exit 1; }
	tail -3 build/equivalence_correlator.log
	ABSTRACT='s/\(x_[a-z]*\) \* \(c_[a-z]*\)/{2{\1 ^ \2}}/' ENGINE="abc pdr" \
	    tests/equivalence/run.sh complex_multiplier prove 20 > build/equivalence_complex_multiplier.log 2>&1 \
	    || { tail -20 build/equivalence_complex_multiplier.log; exit 1; }
	tail -3 build/equivalence_complex_multiplier.log
	tests/equivalence/lane_aligner.sh split > build/equivalence_lane_aligner.log 2>&1 || { tail -20 build/equivalence_lane_aligner.log; exit 1; }
	tail -1 build/equivalence_lane_aligner.log
	ABSTRACT='s/\(theta\|delta\) - \(theta\|delta\)_previous/\1 ^ \2_previous/' ENGINE="abc pdr" \
	    tests/equivalence/run.sh group_control prove 20 > build/equivalence_group_control.log 2>&1 \
	    || { tail -20 build/equivalence_group_control.log; exit 1; }
	tail -3 build/equivalence_group_control.log
	ABSTRACT='s/\([xyzuv]\(_middle\)\?\) [-+] \([xyuv]_[a-z]*_shift\|arctangent\)/\1 ^ \3/g' ENGINE="abc pdr" \
	    tests/equivalence/run.sh drift_estimator prove 20 > build/equivalence_drift_estimator.log 2>&1 \
	    || { tail -20 build/equivalence_drift_estimator.log; exit 1; }
	tail -3 build/equivalence_drift_estimator.log
	ENGINE="abc pdr" tests/equivalence/run.sh report_port prove 20 > build/equivalence_report_port.log 2>&1 || { tail -20 build/equivalence_report_port.log; exit 1; }
	tail -3 build/equivalence_report_port.log
	ABSTRACT='s/\([xy]_[a-z]*\) [-+] (/\1 ^ (/g' \
	    tests/equivalence/run.sh cordic_rotator prove 24 > build/equivalence_cordic_rotator.log 2>&1 \
	    || { tail -20 build/equivalence_cordic_rotator.log; exit 1; }
	tail -3 build/equivalence_cordic_rotator.log
	LIBRARY=synchronizer ENGINE="abc pdr" \
	    tests/equivalence/run.sh ahb_slave prove 20 > build/equivalence_ahb_slave.log 2>&1 \
	    || { tail -20 build/equivalence_ahb_slave.log; exit 1; }
	tail -3 build/equivalence_ahb_slave.log
