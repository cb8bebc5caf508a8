# Layout tool for the flow scripts

export OPENROAD_EXE := $(shell command -v $(PNR_TOOL))
