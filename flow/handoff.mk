# Hand-off views of every level and revision, one folder a level: revision A's partition views in
# build/amt_port/views and its top's in build/amt_top/views

.PHONY: handoff
handoff: port-views amt_top-views
