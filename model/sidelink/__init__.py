# Sidelink detector reference model
