"""Faenza-OCR reference models."""
