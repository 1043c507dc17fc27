# the size table must refuse a unit report with an instance that no unit claims

.PHONY: size-table-test
size-table-test: $(BUILD)/synth/synth.v
	mkdir -p $(UNITS_DIR)
	if python3 flow/size_table.py --units flow/tests/size_units_unassigned.txt \
		--units-results $(BUILD)/synth/reports/results.txt --flat-results $(BUILD)/synth/reports/results.txt \
		--flat-counts $(BUILD)/synth/reports/counts.txt --rtl-commit none --num-mult $(NUM_MULT) \
		-o $(UNITS_DIR)/unassigned.rst 2> $(UNITS_DIR)/unassigned.log; then \
		echo "size-table-test: a table was written from a report with an unclaimed instance"; exit 1; \
	fi
	grep "u_core.u_monitor belongs to no unit" $(UNITS_DIR)/unassigned.log
