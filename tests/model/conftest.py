import os
import sys

MODEL = os.environ.get("PTE_MODEL_DIR", os.path.join(os.path.dirname(__file__), "..", "..", "model"))
sys.path.insert(0, os.path.abspath(MODEL))
