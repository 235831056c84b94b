# RTL sources

# Files listed in a design description, else every source under rtl/
KPD_RTL = $(or $(addprefix $(KPD_ROOT)/,$(shell python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(KPD_ROOT)/$(1) 2>/dev/null)),$(sort $(wildcard $(KPD_ROOT)/rtl/*.sv)))
