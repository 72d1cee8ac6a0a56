# Base-layer hash of build/revision-final/final/idu.def, written by scripts/base_layers.py
b06cf01063b434880759a515fcfa1f734e036b1387aa37c6b4e612846a808da5 135313
