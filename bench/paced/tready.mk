# Bounds on s_axis_tready low in the paced bench's runs

.PHONY: tready-bounds

# Each cause's run and its control with the bound one cycle under the longest stretch
tready-bounds:
	bash tests/run_tready_bounds.sh
