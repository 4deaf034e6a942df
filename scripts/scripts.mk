# scripts targets
