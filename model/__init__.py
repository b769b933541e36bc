# Chiniot-SGR reference model
