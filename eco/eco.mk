# Arc-length ECO

ECO_TREE = build/eco/tree
ECO_PATHS = rtl model tb tests doc designs design.json signoff constraints

.PHONY: eco-tree eco-bench eco-mutants

# Copy the committed tree and apply the function patch
# patch runs without fuzz, so a hunk whose context has moved fails the target.
eco-tree:
	rm -rf $(ECO_TREE) $(ECO_TREE).tar
	mkdir -p $(ECO_TREE)
	git archive -o $(ECO_TREE).tar HEAD $(ECO_PATHS)
	tar -xf $(ECO_TREE).tar -C $(ECO_TREE)
	patch -p1 -d $(ECO_TREE) --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/arc12.patch

# Run the lane and top benches on the copy
eco-bench: eco-tree
	signoff run signoff/lane-eco.toml --only lock,design,bench,coverage --out build/signoff/eco-lane-bench
	signoff run signoff/top-eco.toml --only lock,design,bench,coverage --out build/signoff/eco-top-bench

# Draw mutants on the copy
eco-mutants: eco-tree
	signoff run signoff/lane-eco.toml --only mutants --out build/signoff/eco-lane-mutants
	signoff run signoff/top-eco.toml --only mutants --out build/signoff/eco-top-mutants
