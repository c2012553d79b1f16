# Reference model tests

.PHONY: ref-test

ref-test:
	python3 tests/unit/ref/test_mpa_ref.py
