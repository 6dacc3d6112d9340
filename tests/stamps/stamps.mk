# Stage stamp test

.PHONY: stamps-test stamps-test-fails

stamps-test:
	bash tests/stamps/run.sh

# Show that the test fails on a flow with a stage left out of its stamp, with
# a failed stage's output kept, or with a stamp rewritten on every run
stamps-test-fails:
	bash tests/stamps/fails.sh

ci: stamps-test
