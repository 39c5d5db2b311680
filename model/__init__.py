"""Vestry-TIE reference model."""
