"""DEMMIN-LZS reference model."""
