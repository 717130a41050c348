# Reference model, vectors and testbench runs through signoff

.PHONY: vectors reference-model bench bench-part bench-top

# tests/cases is committed; this rewrites it from the model
vectors:
	python3 model/gen_vectors.py

reference-model:
	python3 model/test_zls_model.py

bench: bench-part bench-top

bench-part:
	signoff run signoff/zls_part.toml --only lock,design,bench --out build/signoff_bench_part -j 4

bench-top:
	signoff run signoff/zls_top.toml --only lock,design,bench --out build/signoff_bench_top -j 4
