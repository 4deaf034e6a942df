# model targets

.PHONY: vectors model-test

vectors:
	python3 model/make_vectors.py

model-test:
	python3 -m unittest discover -v -s tests/model -p 'test_*.py'
