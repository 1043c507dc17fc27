# the router leaves each pad's port net as abutting pins without metal, which the extractor counts
# as opens and then drops every parasitic; the clock check keeps them despite those nets
export CLOCK_EXTRACT_OPTIONS := -allow_connection_faults
