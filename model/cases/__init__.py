"""Model self-check cases."""
